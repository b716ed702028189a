Sign-off run S3
===============

Run S3 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
e498908, with an empty build folder. It rebuilt the flow from synthesis to
GDS with the M2 rails of the power grid, wrote and checked the hand-off
views, ran the sign-off command, and ran the own checks on the final
database. It took 37 minutes.

Result
------

::

   VIEW CHECK PASS
   SIGNOFF PASS coosa_brc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS
   RESET XCHECK PASS
   VT MIX PASS: SLVT at most 35 %, RVT at least 30 %
   check_floorplan: passed

The clone has no lock folder beside it, so the lock check reads N/A there.
``signoff lock`` in the working checkout at the same commit printed
``LOCK PASS`` (0 of 1 locked files missing or changed). The record check is
N/A because ``--record`` wrote the run's 17 figures to runs/signoff.csv.
The final database's DEF and .odb are byte for byte those of the flow run on
which the DRC draws of the record "DRC V1.S.3 and the M2 rails" were made.

Some lines of the report::

   PASS  drc          3 of 3 items passed, 1160 s
     deck pass ran 258 rules
     note: the deck ran on 38 of the die's 187 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1262 s
     control pass 90 % (at least 70), 18 of 20 caught
     note: survivor 94 (control): rtl/brc_reg_bank.sv:280: u_reg_bank.host_ana_hold stuck at 1
     note: survivor 96 (control): rtl/brc_correlator.sv:283: 'post_state == POST_IDLE' inverted,
           in the logic of u_correlator.sum_pending
   ir drop/VDD pass 0.99229 % (at most 3), 6.95 mV at hold3965 (2.484, 45.09)
   ir drop/VSS pass 1.1673 % (at most 3), 8.17 mV at clkbuf_memory2914 (16.146, 104.76)
   goals die_area_um2 pass 17697 (at most 17700)

The worst setup path at SS is in the correlator, from
``u_correlator.power[0]`` to ``u_correlator.power_rounded[27]``, at +14.1 ps.
The worst hold, +11.8 ps at FF in shift mode, is from ``scan_in[7]`` to the
head of chain 7. Mutant 96 is proved to change no output by the project's
own proof (``make formal``, see formal/README.rst), but the sign-off
command's own proof of it did not finish, so it still counts as a survivor.
Mutant 94 has no proof and stays a survivor.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - S2 (a5efd29)
     - S3 (e498908)
   * - verdict
     - SIGNOFF FAIL, drc (V1.S.3)
     - SIGNOFF PASS
   * - setup slack, func SS (ps)
     - +14.1
     - +14.1
   * - hold slack, worst of SS and FF, both modes (ps)
     - +12.9
     - +11.8 (FF, shift)
   * - ``reg_clk`` setup SS / FF (ns)
     - not read
     - +2.312 / +2.466 (func), +2.033 / +2.176 (shift)
   * - ``reg_clk`` hold SS / FF (ps)
     - not read
     - +48.1 / +16.9 (both modes)
   * - clock skew (ps)
     - 19.0
     - 19.1
   * - port-register skew, worst corner (ps)
     - 6.1
     - 5.7
   * - utilization
     - 55.97%
     - 55.95%
   * - IR drop VDD / VSS
     - 2.11% / 2.57%
     - 0.99% / 1.17%
   * - power at the workload (mW, memories estimated)
     - 48.08
     - 48.42
   * - DRC markers of non-stock rules, default draw
     - 2 (V1.S.3)
     - 0
   * - placed cells
     - 49,635
     - 49,603
   * - Vt RVT / LVT / SLVT
     - 93.9 / 3.4 / 2.7%
     - 93.7 / 3.5 / 2.8%
   * - leakage at TT, cells, before / after recovery (uW)
     - 40.1 / 17.3
     - 40.1 / 17.4
   * - coverage, lines / branches
     - 98.9% / 98.2%
     - 98.9% / 98.2%
   * - mutants, all / control
     - 30 of 30 / 17 of 20
     - 30 of 30 / 18 of 20
   * - bench update cycles, largest
     - 5,566
     - 5,581

The drop fell by half because the M2 rails carry current beside the M1 rails
and every rail is joined to them along its length. The update count moved
because the bench's register clock now has the phase that each run's seed
gives. The memories' power, leakage and share of the drop rest on their
typical-only Liberty and the stated memory power, so they are estimates.

DRC coverage
------------

The default draw of this run judged the same 38 windows as the default draw
of the DRC record. Over the default draw and seeds 1 to 23, run on the same
database, the union is 161 of the die's 187 windows (86.1%), with no marker
of a non-stock rule in any draw. That is short of 90%. The record "DRC V1.S.3
and the M2 rails" lists the windows never drawn and the cause.
