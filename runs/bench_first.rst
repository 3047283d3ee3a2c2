..
   ------------------------------------------------------------------
   bench_first.rst   First testbench, coverage and mutant run
   ------------------------------------------------------------------

===========================================
Testbench on the full RTL, through sign-off
===========================================

1 Run
=====

The command was
``signoff run signoff/zurna_dbe.toml --only lock,design,bench,coverage,mutants``
on the committed RTL at ``ERR_TAPS`` = 3 and the ten runs of the testbench.
It took about three minutes on 15 cores.

========  =================================================================
Check     Result
========  =================================================================
lock      PASS, 2 of 2
design    PASS, 14 of 14
bench     PASS, 17 of 17; the ten runs take 1.5 s of simulation together
coverage  PASS, 100% of lines and branches (2 points in constant code not counted)
mutants   PASS, 29 of 30 over all modules, 19 of 20 in control logic
========  =================================================================

The figures were ``bench_cycles_per_sample = 2`` and ``bench_latency_cycles =
20``, against at most 2.0 and at most 24.

2 Survivors
===========

Two mutants survive. Both were looked at, and neither can be seen at the
ports with the present bench:

* ``rtl/dbe_clock_gate.sv``: the test enable of ``u_gate0.u_icg`` stuck at 1.
  The gate then stays open, and a disabled channel keeps running behind the
  east transport register, which masks its samples. Only the power changes.
* ``rtl/dbe_tap_receiver.sv``: ``!readback_acknowledge`` stuck at 1 in the
  take condition of channel 0's adapted-tap receiver. The receiver then takes
  a copy while its acknowledge is still high; the copy is held for the whole
  request, so the value taken is the same in the cases the bench reaches.

3 Earlier runs
==============

The bench was first run on the RTL before the clock mux drained
``smp_valid`` ahead of a stop. With that change, three runs (rate_switch,
resets, reset_phases) failed, because the bench counted core edges from
``smp_valid`` alone. The bench now finds core edges from any change of
``smp_valid`` or ``smp_data`` and checks that ``smp_valid`` is low while the
core clock is stopped; all ten runs pass again. An earlier mutant run with
the first bench left 8 survivors (LMS clamps and steps, read-back
handshake); the bench then gained checks of every tap at both clamps and of
the LMS on every channel.

4 Not run
=========

Gate-level simulation of the synthesized and final netlists was not run in
this record.
