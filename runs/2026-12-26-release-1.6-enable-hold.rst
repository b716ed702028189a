Release 1.6: scan enable hold from spare cells
==============================================

The record "Scan enable timing in shift on releases 1.3 and 1.4" found hold
misses at ``core_clk`` scan-flop SE pins once ``scan_en`` is timed free in
shift: release 1.3 -22.0 ps at SS and -25.1 ps at FF, release 1.4 -114.1 ps
at SS and -72.7 ps at FF, where the port also drove two SE pins with no
buffer. Release 1.6 mends both released layouts with chains of spare cells
in the enable tree, by metal and vias alone. This record gives the stage's
attempts on each level, the spares used, the timing before and after, and
the slews of the touched nets. Sign-off runs S11 and S12, and runs S13
and S14 from clean clones, have records of their own.

Every figure here is from the stage's own timing (flow/enable_hold.tcl:
SS, TT and FF, the shift mode with the enable free, parasitics extracted
after routing), in before.txt, after.txt and slews.txt of
build/enable_hold and build/g1250/enable_hold. Sign-off read 1 to 2 ps
lower at the worst SE pins.

Attempts
--------

All attempts ran on both levels at once, each on its released final
database (release 1.3's ``scan_gates`` and release 1.4's ``finish``), each
in about 40 s.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - one BUFx2 for each tree net that holds an SE pin under 15 ps at any
       corner, in front of those pins
     - release 1.3: 641 pins on their leaf nets took 65 chains of 69
       spares, and the worst SE pin stayed at -0.4 ps at FF: a lone BUFx2
       gave far less than the 14 ps estimated once its tree net lost its
       load. The rerouting also took functional setup from 9.8 to 9.3 ps.
       Abandoned for its spare count and its routing.
       Release 1.4: the spares' tie nets are do-not-touch there, and the
       first disconnect stopped the stage (ODB-0372).
   * - 2
     - cut each branch as near the port as its loads allow, below any
       branch that holds a clock-gate enable or a ``scan_out`` gate input;
       the tie net's mark lifted for the disconnect and set again
     - release 1.3: 18 chains of 22 spares, every selected pin over the
       aim, but the worst SE pin at 3.0 ps at FF: the three loads left on
       ``net1754`` were faster once 16 of its 19 loads moved. Release 1.4:
       2 chains of 11 spares, ``u_band2.delayed[2][34]`` at -4.4 ps at FF:
       the port net's chain of 10 cells gave 67.8 ps for 84 ps estimated,
       and the single BUFx2 on ``net2223`` gave 0.6 ps, because the lighter
       tree net and the buffer's sharper slew sped up the branch behind it.
   * - 3
     - at a cut, move every load but those that keep their paths; estimates
       per cell at FF lowered to BUFx2 10, INVx1 5.5 and INVx2 5 ps; chains
       lengthened at their head after routing while an SE pin behind them
       is short, for up to three rounds; chains may take cells from more
       than one cluster
     - release 1.4 passed: 2 chains, the one on ``net2223`` lengthened by
       four inverters in round 2, 20 spares, worst SE hold 71.5 / 37.0 /
       14.3 ps. Release 1.3 stopped: ``u_snap2.rdata[9]`` at 9.2 ps at FF,
       behind no chain, in a branch that keeps its path (it holds a
       ``scan_out`` gate input) under a tapped net that lost most of its
       load
   * - 4
     - selection bound raised from 15 to 20 ps, so that the pins that a
       lighter tree net speeds up are cut with the rest
     - release 1.3 passed: 23 chains of 33 spares, no lengthening needed,
       worst SE hold 51.7 / 29.5 / 13.4 ps. Release 1.4 unchanged from
       attempt 3. This is the committed stage.

The stage is deterministic: run again after a change of comments in the
shift constraints, it wrote the same DEF on both levels (SHA-256
``828eb11d2764b8cd`` and ``7d1eb3aeab0b9f8a``).

Release 1.3's level
-------------------

1,127 SE pins were under 20 ps at some corner. The stage cut 23 branches,
none at the port net or its first inverter, which lie in DRC window 0,0
that no draw has taken. 20 chains are one BUFx2, two are an INVx1 pair and
a BUFx2 (on ``net1510`` and ``net1911``), and the chain on ``net1754``,
whose one SE pin was the worst at -23.6 ps, is three INVx1 pairs and a
BUFx2. 7,490 of the 9,229 SE pins sit behind a chain.

.. list-table:: Spares used
   :header-rows: 1

   * - cluster
     - 00
     - 01
     - 02
     - 08
     - 09
     - 10
     - 11
     - 12
     - 13
     - 19
     - 20
   * - spares
     - 9
     - 4
     - 1
     - 2
     - 1
     - 2
     - 5
     - 2
     - 2
     - 2
     - 3

23 BUFx2 and 10 INVx1, from clusters whose centres lie outside the undrawn
windows; no cluster was barred. The chains' wires and the nets routed again
touch 56 of the 187 DRC windows, none of them undrawn.

Release 1.4's level
-------------------

237 SE pins were under 20 ps at some corner. The port net holds two of them
and four tree cells whose branches hold the rest, except ``rebuffer2223``,
whose branch also feeds clock-gate enables. The stage cut the port net
itself (the two SE pins and three branches, 896 SE pins, behind 8 INVx1, 3
BUFx2 and 2 INVx2 of cluster 00) and ``net2223`` below it (four branches,
927 SE pins, behind 6 INVx1 and a BUFx2 of cluster 08). The port now meets
its tree cells, the ``scan_out`` enable buffer and the first chain's
inverter, so sign-off's port-buffer item passes. The port net's chain takes
every inverter and buffer of cluster 00. The wires touch 10 windows, none of
them undrawn in run S9's draws.

Before and after
----------------

In ps, from the stage's own timing in shift with the enable free.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 before
     - 1.6 of 1.3
     - 1.4 before
     - 1.6 of 1.4
   * - worst ``core_clk`` SE hold, SS
     - -20.3
     - 51.7
     - -113.7
     - 71.5
   * - worst ``core_clk`` SE hold, TT
     - -20.8
     - 29.5
     - -85.6
     - 37.0
   * - worst ``core_clk`` SE hold, FF
     - -23.6
     - 13.4
     - -72.3
     - 14.3
   * - worst ``reg_clk`` SE hold, SS / TT / FF
     - 105.8 / 73.1 / 51.2
     - 110.2 / 77.9 / 55.6
     - 340.6 / 225.3 / 158.1
     - 279.2 / 186.1 / 129.5
   * - clock-gate SE hold, SS / TT / FF
     - 168.2 / 115.3 / 83.6
     - 168.0 / 114.5 / 82.7
     - 474.6 / 320.3 / 232.1
     - 424.2 / 284.6 / 205.2
   * - ``scan_out`` hold, SS / TT / FF
     - 141.0 / 90.7 / 62.1
     - 134.4 / 83.1 / 55.0
     - 84.1 / 50.5 / 31.6
     - 76.2 / 45.4 / 28.2
   * - worst ``core_clk`` SE setup, SS / TT / FF
     - 2,316.4 / 2,483.7 / 2,573.7
     - 2,215.5 / 2,423.3 / 2,533.7
     - 1,246.4 / 1,785.0 / 2,090.6
     - 1,328.9 / 1,836.7 / 2,127.4
   * - ``scan_out`` setup, SS
     - 242.3
     - 284.5
     - 403.4
     - 414.1
   * - functional setup, SS / TT / FF
     - 9.8 / 269.4 / 316.9
     - 9.8 / 269.4 / 316.8
     - 10.1 / 165.2 / 213.1
     - 10.1 / 165.2 / 213.2
   * - functional hold, SS / TT / FF
     - 37.0 / 22.7 / 12.4
     - 37.1 / 22.8 / 12.3
     - 42.5 / 25.9 / 14.7
     - 42.5 / 25.9 / 14.7

The worst SE setup of release 1.4 rose by 82.5 ps at SS. The pin behind it
was not looked into, because every SE pin keeps more than 1.2 ns. Hold at the ``scan_out`` gates and the clock-gate
enables, whose branches keep their paths, falls by at most 7.1 ps (release
1.3's ``scan_out`` at FF), because their tree nets lost load; every one of
them keeps at least 28 ps, so none needs delay. Functional timing moved by
0.1 ps at most.

Slews
-----

The load rule allows 304 ps at SS (95% of 320 ps) on every touched net.

.. list-table:: Worst touched nets at SS
   :header-rows: 1

   * - level
     - net
     - driver
     - slew (ps)
     - load (fF)
   * - 1.3
     - ``enable_hold_12_0``
     - ``spare_20_10`` (BUFx2), 17 loads
     - 183.6
     - 22.0
   * - 1.3
     - ``enable_hold_5_0``
     - ``spare_01_11`` (BUFx2), 16 SE pins
     - 165.6
     - 20.9
   * - 1.4
     - ``net2223``
     - ``rebuffer2223``, tapped
     - 84.3
     - 5.3
   * - 1.4
     - ``enable_hold_0_2``
     - ``spare_08_10`` (BUFx2)
     - 52.9
     - 6.2

Pictures
--------

doc/images/coosa_brc_enable_hold.png and
doc/images/coosa_brc_g1250_enable_hold.png show each level's routed layout
with the chain nets selected (``make picture-enable-hold``, with
``GRADE=g1250`` for the grade).

Not checked here
----------------

The stage's own figures rest on the flow's extraction and its timing; the
sign-off figures are in the records of runs S11 to S14. The stage does not
judge DRC; the windows it touched are listed in windows.txt for the draws.
