Scan enable timing in shift on releases 1.3 and 1.4
===================================================

Every released level holds ``scan_en`` at 0 in functional mode and at 1 in
shift mode, so sign-off has never timed the scan enable tree (about ten
inverters deep to 9,229 scan-flop SE pins and the SE pins of the three clock
gates) or the path from ``scan_en`` through the 16 ``scan_out`` gates. A
derivative level will free the enable in shift. This run times both paths on
the released databases of release 1.3 and release 1.4 (the 1.25 GHz grade),
which were not changed, so that the derivative starts from known figures.

Each level gets a shift constraint file that only sign-off reads,
constraints/enable/shift.sdc and constraints/enable/g1250_shift.sdc. Each
equals the level's released shift file except that ``scan_en`` has no case
analysis and gets the scan ports' budget, 2,000 ps late and 0 ps early in the
5 ns shift period, against ``core_clk`` and, with ``-add_delay``, against
``reg_clk``. The configurations signoff/coosa_brc_enable.toml and
signoff/coosa_brc_g1250_enable.toml are copies of the released ones that
read these files in shift mode, name both modes in the two reset crossings
and leave out the frozen check. The databases are those of record "Sign-off
run S9: the 1.25 GHz grade", with the same SHA-256 (``50acd433f57cb6a6``
and ``19bcc341f02aa5b2`` for release 1.3's .odb and .def,
``1c5ac466a1a8b1aa`` and ``0fdca7ad24b90aa9`` for the grade's). The run
was made in the working checkout at commit 43d3faa with these files not yet
committed.

Commands
--------

Both sign-off runs ran side by side, four cores each, and took about 12
minutes; ``make enable-timing-released`` runs the same two commands::

   signoff run signoff/coosa_brc_enable.toml --only timing,crossings -j 4 --out build/signoff/enable_r13 -v
   signoff run signoff/coosa_brc_g1250_enable.toml --only timing,crossings -j 4 --out build/signoff/enable_g1250 -v

Sign-off's verdict
------------------

::

   SIGNOFF FAIL coosa_brc_enable (not signed off): 8 passed; failed: slack; not run: ...
       fail hold/shift/SS: -0.022023 ns (at least 0), scan_en to u_fir1.phase[0].tap[1].u_mult.u_tree.carry[11]$_DFF_P_/SE; 1 of 27934 endpoints miss
       fail hold/shift/TT: -0.02229 ns (at least 0), scan_en to u_fir1.phase[0].tap[1].u_mult.u_tree.carry[11]$_DFF_P_/SE; 1 of 27934 endpoints miss
       fail hold/shift/FF: -0.025115 ns (at least 0), scan_en to u_fir1.phase[0].tap[1].u_mult.u_tree.carry[11]$_DFF_P_/SE; 13 of 27934 endpoints miss, by 0.07674 ns in all

   SIGNOFF FAIL coosa_brc_g1250_enable (not signed off): 7 passed; failed: slack, electrical; not run: ...
       fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
       fail hold/shift/SS: -0.11414 ns (at least 0), scan_en to u_band2.delayed[3][34]$_DFF_P_/SE; 32 of 27934 endpoints miss, by 1.108 ns in all
       fail hold/shift/TT: -0.086219 ns (at least 0), scan_en to u_band2.delayed[3][34]$_DFF_P_/SE; 49 of 27934 endpoints miss, by 0.9719 ns in all
       fail hold/shift/FF: -0.072722 ns (at least 0), scan_en to u_band2.delayed[3][34]$_DFF_P_/SE; 140 of 27934 endpoints miss, by 1.502 ns in all

Corners, parasitics, clocks, sdc, constrained, exceptions and crossings
passed on both levels, and electrical on release 1.3. Every failing
endpoint is the SE pin of a ``core_clk`` scan flop, reached from
``scan_en``. Functional mode passed as in S8 and S9.

Slack from scan_en
------------------

The figures are from each run's report of every endpoint's worst path with
its start point, in timing/shift/CORNER/. Every path into an SE pin starts at
``scan_en``, so these are exact. Setup to ``scan_out`` is also exact there,
because each bit's worst setup path starts at ``scan_en``. Each bit's worst
hold path can start at the chain's last flop instead, so the ``scan_out``
hold figures below are the worst over the 16 bits from any start, with the
start named.

Release 1.3, in ps:

.. list-table::
   :header-rows: 1

   * - endpoints
     - clock
     - corner
     - worst setup
     - worst hold
   * - 9,143 scan-flop SE pins
     - ``core_clk``
     - SS / FF
     - +2,321.8 / +2,575.3
     - **-22.0 / -25.1**
   * - 3 clock-gate SE pins
     - ``core_clk``
     - SS / FF
     - +2,408.7 / +2,607.1
     - +165.4 / +81.7
   * - 86 scan-flop SE pins
     - ``reg_clk``
     - SS / FF
     - +2,426.7 / +2,620.3
     - +105.8 / +50.9
   * - 16 ``scan_out`` bits
     - ``core_clk``
     - SS / FF
     - +275.4 / +554.2
     - +165.5 / +75.9, from ``u_correlator.s8_sin_high[1][17]``

Release 1.4, in ps:

.. list-table::
   :header-rows: 1

   * - endpoints
     - clock
     - corner
     - worst setup
     - worst hold
   * - 9,143 scan-flop SE pins
     - ``core_clk``
     - SS / FF
     - +1,278.5 / +2,103.9
     - **-114.1 / -72.7**
   * - 3 clock-gate SE pins
     - ``core_clk``
     - SS / FF
     - +1,576.1 / +2,239.3
     - +461.4 / +226.5
   * - 86 scan-flop SE pins
     - ``reg_clk``
     - SS / FF
     - +1,549.6 / +2,220.7
     - +329.8 / +153.5
   * - 16 ``scan_out`` bits
     - ``core_clk``
     - SS / FF
     - +434.8 / +637.8
     - +117.8 / +52.0, from ``scan_en``

Findings
--------

The enable tree has more than 1.2 ns of setup slack at every SE pin, and
``scan_en`` to ``scan_out`` at least 275 ps. Every hold failure is at a
``core_clk`` SE pin. In each level's worst path, ``scan_en``
is launched against its ``reg_clk`` budget, whose reference pin has an
earlier clock than the ``core_clk`` flop that captures it. In release 1.3 at
FF, the reference ``reg_clk`` pin is at 52.9 ps, the SE pin of
``u_fir1.phase[0].tap[1].u_mult.u_tree.carry[11]`` is reached at 114.4 ps,
and its clock is at 126.3 ps, which gives -25.1 ps. In release 1.4 at SS, the
port drives the SE pins of ``u_band2.delayed[3][34]`` and
``u_band2.delayed[2][34]`` directly, without a buffer, beside
``scan_out_enable_buffer6221`` and four enable buffers. The path arrives at
105.0 ps against 219.1 ps required, which gives -114.1 ps. That wire is also
the port_buffers failure.

Both are findings for a metal-only release of its own at each level. Neither
is fixed here, and the released databases, constraints and configurations
stay as they were.

Not checked
-----------

Only the timing group and the crossings check ran. Lock, function, the other
logic checks, layout, decks and project checks did not run, and nothing was
written to runs/signoff.csv. The crossings check takes ``scan_en`` as 0 in
both modes, as its note says, so its shift search is the functional one and
says nothing about the freed enable. At TT only sign-off's verdict lines above
give figures.
