DRC V1.S.3 and the M2 rails
===========================

Sign-off runs S1 and S2 failed the DRC deck on rule V1.S.3 (corner-to-corner
spacing of 30 nm between two V1 cuts that both lack a 5 nm M2 end-cap). This
record gives the cause, the fix in the power grid, and the DRC draws on the
fixed database.

Cause
-----

Both markers of S2 were opened in the final GDS (files of commit a5efd29) and
traced to the DEF of the detailed-route, ECO and finish stages.

.. list-table::
   :header-rows: 1

   * - marker (um)
     - signal via
     - grid via
     - spacing
   * - (127.31, 45.61)
     - ``VIA12`` of net ``_023666_`` at the ``Y`` pin of ``_064704_``
       (AO21x1_ASAP7_75t_R), which drives ``CI`` of ``_064705_`` (FAx1)
     - left cut of ``via1_2_544_18_1_2_78_78`` on the VSS rail at y 45.63,
       under an M7 strap
     - 9 nm by 27 nm, 28.5 nm
   * - (138.21, 83.41)
     - ``VIA12`` of net ``_025067_`` at the ``Y`` pin of ``_065910_``
       (AO21x1_ASAP7_75t_SL), to ``_065923_`` and ``_065912_``
     - right cut of ``via1_2_544_18_1_2_78_78`` on the rail at y 83.43
     - 7 nm by 27 nm, 27.9 nm

Both signal vias come from the main detailed route: they are in the detailed
route's DEF at the same places, before the hold ECO and before the port and
hold buffers. The grid via is one cut of the stack from the M1 rail to the
M7 strap. The grid had no M2 rails, so the stack's M2 landing was a 100 nm
piece that encloses its end cuts by 2 nm. The signal via sits at an M2 line
end that encloses its cut by exactly 5 nm, and the deck counts an end-cap
only beyond 5 nm. Neither cut is end-capped, so the 30 nm rule applies, while
the cuts lie 27 nm apart across the M2 track gap.

The router keeps to the technology LEF, which has the V1 spacing by
projection but not this corner rule, so its own check and sign-off's routing
check found nothing. The detailed router's settings match the platform's
flow (no via-in-pin layers, no PDN via repair, M2 to M7). What differs is
the grid: the platform's grid has M2 followpins on every M1 rail, joined
along their length, so every grid V1 lies under a continuous M2 rail and has
an end-cap on both sides. A signal V1 then meets rule V1.S.4 (one cut
end-capped, 27 nm), which the 27 nm track gap meets.

Fix
---

flow/pdn.tcl now lays M2 followpins over the M1 rails, joins M1 to M2, and
stands the stacks to the M7 straps on the M2 rails (commit 36aa2fb). The
whole flow reran from the grid stage. The M2 rail takes the row-boundary M2
track, which the platform's tracks give to the rail in any case.

.. list-table::
   :header-rows: 1

   * - figure
     - S2 (a5efd29)
     - M2 rails (36aa2fb, flow)
   * - global route overflow
     - 0
     - 0
   * - router violations after detailed routing
     - 0
     - 0
   * - setup WNS at SS after recovery, flow's estimate (ps)
     - +10.0
     - +10.0
   * - hold at FF after the ECO, flow's estimate (ps)
     - +13.6
     - +12.4
   * - cells, Vt RVT / LVT / SLVT
     - 49,635, 93.9 / 3.4 / 2.7%
     - 49,603, 93.7 / 3.5 / 2.8%

``signoff run --only grid,ir,routing,placement,antenna,lvs,slack,clocks`` on
the fixed database passed every one of those checks (setup +14.1 ps, hold
+11.8 ps).

DRC draws
---------

Each draw is ``signoff run signoff/coosa_brc.toml --only drc --seed N`` in
its own ``--out`` folder, on the database of the flow at 36aa2fb. Every draw
judges 38 of the die's 187 windows (17 columns by 11 lines of about 9.5 by
9.9 um). scripts/drc_window_union.py finds the window of each clip as the
grid square that holds most of its small shapes, and forms the union.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - V1.S.3 markers
     - other non-stock markers
     - union of windows
   * - default
     - no marker (the pending row was then empty)
     - 0
     - 0
     - 38
   * - seed 1
     - pass
     - 0
     - 0
     - 67
   * - seed 2
     - pass
     - 0
     - 0
     - 89
   * - seed 3
     - pass
     - 0
     - 0
     - 108
   * - seed 4
     - pass
     - 0
     - 0
     - 119
   * - seed 5
     - pass
     - 0
     - 0
     - 127
   * - seed 6
     - pass
     - 0
     - 0
     - 130
   * - seed 7
     - pass
     - 0
     - 0
     - 133
   * - seed 8
     - pass
     - 0
     - 0
     - 142
   * - seed 9
     - pass
     - 0
     - 0
     - 144
   * - seed 10
     - pass
     - 0
     - 0
     - 148
   * - seed 11
     - pass
     - 0
     - 0
     - 149
   * - seed 12
     - pass
     - 0
     - 0
     - 153
   * - seed 13
     - pass
     - 0
     - 0
     - 154
   * - seed 14
     - pass
     - 0
     - 0
     - 155
   * - seed 15
     - pass
     - 0
     - 0
     - 157
   * - seed 16
     - pass
     - 0
     - 0
     - 159
   * - seed 17
     - pass
     - 0
     - 0
     - 159
   * - seed 18
     - pass
     - 0
     - 0
     - 160
   * - seed 19
     - pass
     - 0
     - 0
     - 161
   * - seed 20
     - pass
     - 0
     - 0
     - 161
   * - seed 21
     - pass
     - 0
     - 0
     - 161
   * - seed 22
     - pass
     - 0
     - 0
     - 161
   * - seed 23
     - pass
     - 0
     - 0
     - 161

The union of these 24 draws is 161 of 187 windows, 86.1% of the die, short
of the 90% target, so it stands in signoff/pending under the own script's
key ``drc_window_union``. No draw showed a marker of a rule that stock
blocks do not break. Every draw also passed the deck's comparison of the GDS
with the database (wires and cells).

The sampler weights each window by the signal wires in it, so windows with
few signal wires come up rarely, and the last seven draws added two
windows in all. The 26 windows never drawn (column, line, counted from the
south-west corner) are::

   0,0 0,8 0,9 0,10 1,0 2,9 2,10 4,9 5,8 5,9 5,10 6,10 7,10 8,10 9,10 10,9 12,0 14,10 15,0 16,1 16,2 16,6 16,7 16,8 16,9 16,10

They are the memory row along the north edge (lines 8 to 10, over the six
memories and their channels), the east strip below the basis memory
(column 16), and corner and edge strips (column 0, line 0). Those windows
hold mostly memory black boxes, grid straps and rails, and few signal
wires. They were not judged by the deck in any draw.

Each draw took 11 to 28 minutes on 2 to 7 cores. The union comes from::

   scripts/drc_window_union.py --die 161.838 109.35 OUT_DEFAULT OUT_SEED1 ... OUT_SEED23

which prints ``under 90% FAIL`` and exits 1 on this union, and also fails on
a folder that holds no window GDS.

Seeds 24 to 55 followed on the same database and brought the union to 171
windows, 91.4%, with no marker (record DRC window coverage: seeds 24 to 55).
