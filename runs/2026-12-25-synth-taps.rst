Synthesis at 4, 6 and 8 taps
============================

The whole RTL was synthesized at each even tap count to choose ``TAPS``, with
the project's synthesis script at the slow corner (RVT flops, LVT and RVT
logic, SLVT barred, registers kept for the equivalence check), at commit
a2d0a16 with the default changed on the command line (``make synth TAPS=N``).

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - registers
     - area (um2)
     - worst slack (ps)
     - LVT share
   * - 4
     - 35,032
     - 7,577
     - 6,468
     - -52.6
     - 12.8%
   * - 6
     - 40,026
     - 8,385
     - 7,276
     - -78.1
     - 12.0%
   * - 8
     - 45,754
     - 9,225
     - 8,137
     - -70.5
     - 12.5%

Eight taps lie nearest the planned 50,000 cells, so ``TAPS`` is 8. Odd counts
were not synthesized at the top: each odd count falls between its even
neighbours (the filter band alone has 4,746 cells at 5 taps and 6,349 at 7).

The worst slack is the synthesis tool's estimate with ideal clocks. Its worst
path at 8 taps runs from an ``out_data`` register through the port inverter,
where the estimate adds a clock tree latency of about 170 ps that the port
budget, counted from the mean clock arrival, does not charge. The worst
register-to-register path is a correlator half-width multiply stage (17 x 8
bits), with 8 ps to spare in the estimate. Placement at the real clock
decides both.
