Surviving mutants
=================

The mutants check of the CI run ci-3 (commit c6cc346) caught 30 of 30 mutants
over all modules and 18 of 20 in control logic. The two survivors::

   111,control,survived,,"rtl/mud_backsub.sv:1196: u_backsub.step_active[1] inverted in 'step_active[5] & (step_position[5] == 2'(entry + 1))', in the logic of u_backsub.copy_enable"
   113,control,survived,,"rtl/mud_config.sv:173: u_config.capture stuck at 1 as the condition of 'if (capture) begin', in the logic of u_config.cfg_layers"

Mutant 111
----------

All counts below are in advance cycles, since the cycle and slot counters,
the step shift registers and the f1 and f2 holding registers update only in
advance cycles. ``step_active[k]`` and ``step_position[k]`` are the cycle-zero
flag and the slot delayed by k cycles, so ``step_position[5] == 2`` holds for
three consecutive cycles n0 to n0+2 and ``step_active[5]`` is high only in
n0. The design copies f2 into f1 at the end of n0; the mutant copies at the
ends of n0+1 and n0+2. The sources (f2 data and ``f2_valid``) are written
only at the ends of n0-9 and n0+3, so both copies write the same values, and
f1 differs from the design's only during n0+1, which is cycle 0 of slot 0.
In that cycle every reader of f1 selects another register: the entry
multiplexer and the token select by slot (f0), the f0 copy needs position 1,
and the cancellation operands need stage 4, which is inactive. A core reset
clears ``f1_valid`` in both versions. The f1 registers therefore differ for
one cycle in twelve with no reader, so no test at the ports can see the
mutant, and a register-to-register proof cannot close either.

A probe run kept the mutant's f1 registers beside the real ones through all
ten bench runs: they differed only in slot 0, cycle 0, and none of the
2,174 to 6,537 f1 reads per run took a differing value. The same probe
pointed at the wrong slot reported 648 bad reads. The probe is not in the
repository.

Mutant 113
----------

With ``capture`` stuck at 1, ``cfg_layers``, ``cfg_modulation`` and
``cfg_llr_scale`` copy the ring domain's held set in every core cycle instead
of once after each acknowledge. The held set changes only after the next
request, and the ingest reads the three registers only in the cycle after a
capture, so every value that it reads is the same. The mutant removes the
synchronizer qualification of a 19-bit crossing, which is for the crossings
check of the final netlist to judge, not for a testbench.

A probe tried the rule inside the design instead. A checker bound into
``mud_config`` failed the run when ``cfg_layers``, ``cfg_modulation`` or
``cfg_llr_scale`` changed at a ``clk`` edge that did not follow a cycle with
``core_reset`` or with ``core_request_q & ack_core`` (the RTL's ``capture``).
It passed all ten bench runs on the design. On a copy of the RTL with the
mutant applied it failed all ten at 57 ns, when the three registers copied
the hold registers, which have no reset, just after the core reset. With the
error limit lifted it fired 3 to 32 times per run, in every handshake that
brought a new set, while every run still ended with BENCH PASS at the ports.

The probe cannot kill the mutant. The mutants check simulates a flattened
netlist of ``mud`` whose internal nets have no names, so the bound checker
has no instance there, and the design check rejects the bind because a bench
must not reach inside the design. A sign-off run at commit 0d5c54f with the
probe added to the bench (``--only bench,coverage,mutants``) passed bench and
coverage and left the mutant counts as they were::

   PASS  mutants      2 of 2 items passed, 491 s
           note: survivor 113 (control): rtl/mud_config.sv:173: u_config.capture stuck at 1 ...

A separate run of the design check failed with::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/mud_config_check.sv:35 bind mud_config

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - ci-3, commit c6cc346
     - 30 of 30
     - 18 of 20
     - 111, 113
   * - 0d5c54f with the probe
     - 30 of 30
     - 18 of 20 (3 proved equivalent, 1 set aside)
     - 111, 113

The probe is not in the repository.

Neither survivor has a test. Both are listed as open in the README.
