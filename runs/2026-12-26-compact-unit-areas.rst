Compact derivative: unit areas on release 1.3's placement
=========================================================

Before the derivative's floorplan was set, the cell area of each unit was
measured on release 1.3's placed database (build/detail_place, the
placement that run S8 rebuilt byte for byte and on which releases 1.1 to
1.3 were made by ECO). The measure is scripts/region_density.tcl, which
``make region-density DENSITY_STAGE=detail_place`` runs. It classes each
cell by the first register, memory or output port that it reaches, as the
slack classes do, sums the area of the cells whose centre lies in each
region, and takes the placement blockages round the memories off each
region's free area. The regions are the 48 um engine band under the north
edge and the three filter stripes below it, band 0 northmost.

Results
-------

::

   region                   box (um)   free um2  cells um2  density
   engine       2.2,59.2-159.7,107.2     4755.4     2741.8    57.7%
   band0         2.2,40.2-159.7,59.2     2994.4     1799.2    60.1%
   band1         2.2,21.2-159.7,40.2     2994.4     1839.8    61.4%
   band2          2.2,2.2-159.7,21.2     2994.4     1488.9    49.7%
   all                                  13738.6     7869.7    57.3%

.. list-table:: Unit areas, release 1.3's placed database
   :header-rows: 1

   * - unit
     - um2
     - share in the engine band
     - where the plan puts it
   * - filter bands (``u_fir0`` .. ``u_fir2``)
     - 3,540.3
     - 15%
     - filter stripes
   * - correlator
     - 2,314.3
     - 49%
     - engine band
   * - band input stages (``u_band0`` .. ``u_band2``)
     - 519.3
     - 13%
     - filter stripes, west
   * - coefficient synthesizer
     - 305.1
     - 100%
     - engine band
   * - register bank
     - 233.1
     - 89%
     - engine band
   * - coefficient bank
     - 172.6
     - 21%
     - between the two
   * - snapshot buffer wrappers
     - 166.4
     - 85%
     - engine band
   * - band sum
     - 162.1
     - 1%
     - filter stripes, east
   * - weight unit
     - 112.6
     - 100%
     - engine band
   * - register bridge
     - 92.1
     - 19%
     - south edge
   * - taps
     - 60.2
     - 49%
     -
   * - update sequencer
     - 53.0
     - 100%
     - engine band
   * - memory wrappers of the basis, noise and weight memories
     - 94.5
     - 98%
     - engine band
   * - capture
     - 29.8
     - 97%
     - engine band
   * - clock gates, synchronizers and port drivers
     - 14.5
     -
     -

The engine's own units (correlator, synthesizer, register bank, weight
unit, sequencer, capture, the memory wrappers and the clock gates) hold
3,312 um2, and the filter stripes' units (filters, input stages,
coefficient bank and band sum) 4,394 um2. The placer spread the cells to
an even density: half of the correlator stood in the filter stripes, in the
east third of the die under the basis memory, and the stripes took the
spill. Only band 2, the southmost stripe, stayed thin at 49.7%, because the
117 pins of the south edge and their wires take room there.

What follows for the derivative
-------------------------------

On the derivative's core of 148.662 x 97.74 um with 2 um halos round the
memories, the keep-out in the engine band is 1,785 um2 and the stripes have
none. With the engine's 3,312 um2 in the band and the stripes' 4,394 um2
below it at one density, the band is 48.9 um deep. Release 1.3's 48 um is
kept, which puts the engine's own units at 61.9% and the stripes' at 59.4%
before growth, against 62% for the whole core. The memories all stand in
the engine band, so the keep-out weighs on it alone; with release 1.3's
5 um halos the band would need 55 um and the stripes would be 14 um
tall.

Not measured here: the wire length between the units and the memories,
which the trial's routes show.
