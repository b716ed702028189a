Sign-off run S6
===============

Run S6 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
e3ad01f, the first whole run of release 1.2. It rebuilt release 1.0's
database from release 1.0's RTL, applied release 1.1's ECO and the spare
stage, wrote and checked the views, and ran the sign-off command. It was
stopped during the seeded DRC draws, after the scan shift check had failed.

Result
------

::

   VIEW CHECK PASS
   SIGNOFF PASS coosa_brc: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   scan shift: 16 of 16 chains shift, 9229 of 9261 flops chained
   SCAN SHIFT FAIL
   check_floorplan: passed
   check_spares: passed

Every chain shifted, but the check also counts the scan flops that stand on
no chain, and the 32 spare flops are on none by design. The floorplan check
had been taught to leave them out, the scan shift check had not. Because
make stopped ``project-checks`` at that failure, the four-state reset checks
and the Vt check did not run in S6.

The rebuilt databases were byte for byte those of the earlier builds:
release 1.0's final DEF as in S4 and S5, release 1.1's final DEF and database
as in S5, and release 1.2's final DEF and database as in the build on which
the spare stage and its DRC draws were made. The GDS files differ only in
their header, which holds the time of writing.

Fix
---

Commit 1572cc2 gives the scan shift check the spare prefix
(``--spare-prefix``). It leaves the spare flops out of its count and reports
them, and any other flop on no chain still fails it. The make target
``signoff`` now runs every own check with ``make -k``, so that one failure
no longer hides the others. On the same database the checks then gave::

   scan shift: 259349 cells, 9229 scan flops, 32 spare flops left out
   SCAN SHIFT PASS
   RESET XCHECK PASS (RTL and netlist)
   VT MIX PASS: SLVT at most 35 %, RVT at least 30 %

Run S7 repeats the whole run on commit 1572cc2.
