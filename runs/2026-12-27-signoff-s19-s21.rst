Sign-off runs S19 to S21: each level's target from start to end
===============================================================

Runs S15 to S17 signed off release 1.7, but each level needed one addition in
its run's build: a DRC seed for ``coosa_brc`` and the grade, and a second
sign-off command on the derivative after time-outs under load. Commits
e44f73e and 29f4015 put the seeds into the levels' draw lists. Runs S19 to
S21 repeat each level's sign-off target at commit e81bcea, in a clean clone
with an empty build folder, to show that each target now passes from start
to end with nothing added by hand. Commit e81bcea changes only documents
against 2f3228a and the two seed commits, so it builds the same layouts.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - target
     - result
     - time
   * - S19
     - ``make signoff SIGNOFF_FLAGS=--record``
     - exit 0: SIGNOFF PASS, 27 checks, DRC union 169 of 187 (90.4%), every
       own check and failure case passed
     - 47 minutes
   * - S20
     - ``make signoff-compact SIGNOFF_FLAGS=--record``
     - exit 0: SIGNOFF PASS, 28 checks, DRC union 160 of 176 (90.9%), every
       own check and failure case passed
     - 45 minutes
   * - S21
     - ``make signoff-g1250 SIGNOFF_FLAGS=--record``
     - exit 0: SIGNOFF PASS, 28 checks, DRC union 170 of 187 (90.9%), every
       own check and failure case passed
     - 57 minutes

::

   S19: SIGNOFF PASS coosa_brc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   S19: drc windows: union 169 of 187 = 90.4% of the die
   S20: SIGNOFF PASS coosa_brc_compact: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   S20: drc windows: union 160 of 176 = 90.9% of the die
   S21: SIGNOFF PASS coosa_brc_g1250: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   S21: drc windows: union 170 of 187 = 90.9% of the die

``signoff run --release`` on each of the three builds, each with its own
output folder, then gave SIGNOFF PASS in 7 to 10 minutes::

   coosa_brc:         SIGNOFF PASS coosa_brc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   coosa_brc_compact: SIGNOFF PASS coosa_brc_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   coosa_brc_g1250:   SIGNOFF PASS coosa_brc_g1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check passed 19 of 19 items on each.

Each final DEF has the full SHA-256 of the working build's, which runs S15
to S17 also matched (``coosa_brc`` 2cafceb2..., derivative b3730230...,
grade 705fab1a...), so the timing, area and Vt figures of the README table,
which come from S15 to S17, hold for these builds too. The figures that
``--record`` wrote equal those in runs/signoff.csv. The same three control
mutants survive (94, 96 and 109).

Attempts that were stopped or failed
------------------------------------

S19 and the derivative's run were first started side by side. With both
sign-off commands, their DRC draws and a formal proof running, the machine
had no memory left and a load near 75, which is how S17's time-outs came
about, so both runs were stopped and are not counted. The derivative's run
was then started alone after S19 and failed when the disk filled: its
sign-off command stopped with ``OSError: [Errno 28] No space left on
device``. Builds of earlier runs were deleted, and S20 is the derivative's
third start, from an empty build folder. The levels now run one at a time.
