Release 1.0
===========

Release 1.0 is the database that sign-off run S3 built and signed off from
a clean clone of commit e498908. The release run is ``signoff run
signoff/coosa_brc.toml --release --out OUT`` on that build, in a folder of
its own, after S3 had written runs/signoff.csv.

Sign-off
--------

::

   make signoff SIGNOFF_FLAGS=--record   (run S3)
   SIGNOFF PASS coosa_brc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/coosa_brc.toml --release
   SIGNOFF PASS coosa_brc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run took 19 minutes. It was repeated, in a folder of its own and
on the same build, at commit d1cf15e, which adds the own row for the DRC
window coverage to signoff/pending and changes only documents and records
besides. It gave the same line, ``SIGNOFF PASS coosa_brc: 28 passed``, with
the same figures, so the own row does not hold the release up. Its record check compared the release
run's figures with S3's in runs/signoff.csv and passed (19 of 19 items). As
in S3, the lock check is N/A in the clone, and ``signoff lock`` in the
working checkout passed. The release run's notes match S3's, among them the
deck's 38 of 187 windows, the memories' typical-only timing and power, and
the rtl check's note that 518 of 28,321 compare points rest on 20,000 random
cycles rather than a proof.

Hand-off view check
-------------------

``make handoff`` ran inside S3 and ended in ``VIEW CHECK PASS``, with 47
PASS lines and no FAIL. Some of them::

   views: PASS outline: SIZE 161.838 x 109.35 um is the specification's die of 161.84 x 109.35 um (to 0.005 um)
   views: PASS R0: 296 pins on their edges and layers, 123 west, 56 east, 117 south, 0 north
   views: PASS MY: 296 pins on their edges and layers, 56 west, 123 east, 117 south, 0 north
   views: PASS band pins in band order, band 0 northmost: band 0 40.42 to 58.97 um, band 1 21.41 to 39.96 um, band 2 2.40 to 20.95 um
   views: PASS M1 to M7 obstructed over the whole block
   views: PASS supply pin VDD (POWER): 14 straps on M9
   views: PASS supply pin VSS (GROUND): 15 straps on M9
   views: PASS SS setup, band* inputs at input delay 355 ps: slack +280.1 ps (band0_data[16] to u_block)
   views: PASS SS hold, band* inputs at input delay 0 ps: slack +40.3 ps (band2_data[23] to u_block)
   views: PASS SS hold, out_data outputs at output delay 0 ps: slack +57.1 ps (u_block to out_data[20])
   views: PASS FF hold, band* inputs at input delay 0 ps: slack +13.4 ps (band2_data[23] to u_block)
   views: PASS FF hold, quiet inputs at input delay 0 ps: slack +16.6 ps (quiet to u_block)
   views: PASS FF hold, out_data outputs at output delay 0 ps: slack +9.2 ps (u_block to out_data[16])
   views: PASS SS setup: 259 ports within 5 ps of the routed database, largest +2.80 ps at band2_data[3]
   views: PASS SS hold: 259 ports within 5 ps of the routed database, largest -0.76 ps at host_rdata[6]
   views: PASS coosa_brc.func.sdc: no source, machine path, arrival call or corner library
   views: PASS coosa_brc.shift.sdc: no source, machine path, arrival call or corner library
   views: PASS coosa_brc.func.sdc reads alone at SS with the netlist and parasitics, worst setup +10.0 ps, hold +37.0 ps
   views: PASS coosa_brc.func.sdc reads alone at FF with the netlist and parasitics, worst setup +316.9 ps, hold +12.4 ps
   views: PASS coosa_brc.shift.sdc reads alone at SS with the netlist and parasitics, worst setup +619.0 ps, hold +37.0 ps
   views: PASS coosa_brc.shift.sdc reads alone at FF with the netlist and parasitics, worst setup +734.4 ps, hold +12.4 ps

Leakage at TT
-------------

From the leakage stage of S3 (build/leakage/leakage.txt)::

                                      before        after
   cell leakage at TT, uW              40.12        17.42
   memory leakage at TT, uW *         773.00       773.00
   setup WNS at SS, ps                  23.2         10.0
   * estimate from the memories' typical-only Liberty

The slack lines are the flow's own timing at the leakage stage. Sign-off's
extracted figure for the same database is +14.1 ps.

Release run on S4
-----------------

Run S4 (``make signoff`` in a clean clone of commit 53266a3, after the DRC
window coverage was met and its row removed from signoff/pending) rebuilt
the same database byte for byte, and its view check again ended in ``VIEW
CHECK PASS`` with 47 PASS lines and no FAIL. The release run was repeated on
that build, in a folder of its own, with signoff/pending absent::

   signoff run signoff/coosa_brc.toml --release
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS coosa_brc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It took 18 minutes. The leakage stage of S4 gave the same figures as the
table above (40.12 uW before and 17.42 uW after recovery at TT).

What is open
------------

Nothing stands in signoff/pending. The DRC deck's draws on the released
database judged 171 of the 187 windows (91.4%, record "DRC window coverage:
seeds 24 to 55") with no marker. The README's known gaps list what was
checked less than fully, among them the two surviving control mutants and
the 16 windows that no draw judged.
