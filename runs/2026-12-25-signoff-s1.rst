Sign-off run S1
===============

The second full pass, on the 157.5 um core with the memory grid's wider via
pitch, the crossing list and ``scan_out[15]`` timed on ``reg_clk``, was
signed off with ``make signoff`` (the whole command and the own checks) at
commit 8530784.

Result
------

::

   SIGNOFF FAIL coosa_brc (not signed off): 26 passed; failed: drc, electrical, record

Every function, logic, timing and layout check passed but these three:

- electrical, item port_buffers: ``scan_out[11]`` and ``scan_out[12]`` meet
  logic with no buffer between, because the tail flop of those chains also
  feeds functional logic and the stitch tied the port straight to its
  output. The stitch stage now drives every scan output through a buffer of
  its own.
- drc, item rule/V1.S.3: one marker of V1 corner-to-corner spacing at
  (138.21, 83.41), on the 38 of 187 windows that the deck sampled. The
  router's own checker, with the technology LEF's rules, reports no
  violation there, since the LEF does not carry this rule.
- record: runs/signoff.csv did not exist yet.

Figures
-------

::

   setup_slack_func_SS_ns   0.015929
   hold_slack_func_FF_ns    0.011239
   hold_slack_shift_FF_ns   0.011239
   clock_skew_ns            0.017238
   port_skew_ns             0.006527
   clock_slew_ps            21.337
   utilisation_pct          55.93
   ir drop/VDD              2.0239 % (at most 3), 14.2 mV
   ir drop/VSS              2.5716 % (at most 3), 18 mV
   power_mw                 48.05 (memories 20.45, estimate)
   coverage                 98.9 % lines, 98.2 % branches
   mutants                  30 of 30, 17 of 20 in control

Gate-level simulation passed all eleven runs on the synthesized and the final
netlist from three random starts and from all ones. The worst setup paths at
SS are the correlator's multiply stages, as in the first pass.

Surviving mutants
-----------------

Three control mutants survive:

- ``rtl/brc_reg_bank.sv:280``, ``host_ana_hold`` stuck at 1: the analyzer's
  clock gate stays open, which changes power and nothing that a port shows.
- ``rtl/brc_correlator.sv:283``, ``post_state == POST_IDLE`` inverted in the
  logic of ``sum_pending``: not yet analysed.
- ``rtl/brc_capture.sv:99``, ``delay_valid[n]`` stuck at 0 in
  ``capture_active``: the gate may close with capture writes in flight. A
  run broken at cycle 40 with band 1 at deskew 7 was added to the alignment
  run to show it, and the mutant still survives, so another enable keeps
  the gate open there; not yet analysed further.

A fourth survivor of the first mutant run, ``!request_in`` inverted in the
bridge's acknowledge, is now caught: the host holds its request up to three
cycles past the acknowledge, and the monitor fails an acknowledge that falls
while the request is high.
