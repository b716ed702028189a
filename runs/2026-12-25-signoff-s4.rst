Sign-off run S4
===============

Run S4 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
53266a3, with an empty build folder. That commit removes the last row of
signoff/pending, the DRC window coverage, after 56 draws of the deck judged
171 of the die's 187 windows (record "DRC window coverage: seeds 24 to 55").
Besides documents and records, it differs from S3's commit e498908 in the
proofs in formal/, their make targets and the window-union script, none of
which the flow reads. The run took 30 minutes.

Result
------

::

   VIEW CHECK PASS
   SIGNOFF PASS coosa_brc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains
   RESET XCHECK PASS
   VT MIX PASS: SLVT at most 35 %, RVT at least 30 %
   check_floorplan: passed

The final .odb and DEF are byte for byte those of S3 and of the build on
which the DRC draws were made, and the 17 figures that ``--record`` wrote to
runs/signoff.csv equal S3's, so the file is unchanged. The clone has no lock
folder beside it, so the lock check reads N/A there, and ``signoff lock`` in
the working checkout printed ``LOCK PASS``.

Some lines of the report::

   PASS  drc          3 of 3 items passed, 798 s
     note: the deck ran on 38 of the die's 187 windows; --seed draws others
     note: 20986 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 977 s
     note: survivor 94 (control): rtl/brc_reg_bank.sv:280: u_reg_bank.host_ana_hold stuck at 1
     note: survivor 96 (control): rtl/brc_correlator.sv:283: 'post_state == POST_IDLE' inverted, in the logic of u_correlator.sum_pending
   slack setup/func/SS  0.014098 ns (at least 0), u_correlator.power[0]$_DFFE_PP_/QN to u_correlator.power_rounded[27]$_DFFE_PP_/D
   slack hold/shift/FF  0.011765 ns (at least 0), scan_in[7] to u_fir0.phase_tree[3].u_tree.carry[1]$_DFF_P_/SI
   clocks port_skew/func/SS/core_clk  0.0057273 ns (at most 0.04445); 0 of 210 port registers over
   ir drop/VDD  0.99229 % (at most 3); drop/VSS 1.1673 % (at most 3)
   goals die_area_um2 pass 17697 (at most 17700)

Mutant 96 is proved to change no output by ``make formal``. Mutant 94 has no
proof. ``make formal`` now proves the premise that the reasoning for it rests
on (the host hold covers every edge of a host read), and formal/README.rst
gives the reasoning and why the two-copy proof does not close, so it stays a
listed miss.

Before and after
----------------

===============================================  ===================  =============  =============
figure                                           S2 (a5efd29)         S3 (e498908)   S4 (53266a3)
===============================================  ===================  =============  =============
verdict                                          FAIL, drc V1.S.3     PASS           PASS
rows in signoff/pending                          1 (drc)              0              0
setup slack, func SS (ps)                        +14.1                +14.1          +14.1
hold slack, worst of SS and FF (ps)              +12.9                +11.8          +11.8
port-register skew, worst corner (ps)            6.1                  5.7            5.7
IR drop VDD / VSS                                2.11% / 2.57%        0.99% / 1.17%  0.99% / 1.17%
power at the workload (mW, memories estimated)   48.08                48.42          48.42
DRC windows judged, all draws                    38                   161 of 187     171 of 187
mutants, all / control                           30 / 17 of 20        30 / 18 of 20  30 / 18 of 20
===============================================  ===================  =============  =============

S3 and S4 share one database, so every figure of the layout is the same.
The DRC figure for S3 and S4 is the union of every draw made on that
database up to the run's commit, as the record of the draws gives it.

What was not checked
--------------------

The memories' power, leakage and share of the drop rest on their typical-only
Liberty and the stated memory power, so they are estimates. The rtl check
settles 518 of its 28,321 compare points by 20,000 random cycles, not by a
proof. The 16 windows that no draw judged are listed in the record of the
draws.
