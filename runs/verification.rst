.. ===========================================================================
.. verification.rst : testbench, coverage, mutants and own RTL checks
.. ===========================================================================

Verification of the RTL
=======================

The self-checking testbench drives cases that ``tests/cases/gen_cases.py`` generates from the reference model
(``model/tag_enforcer_model.py``) and compares every egress beat and sideband bit in order. The model and the
cases carry no cycle timing, so ``make cases`` rewrote every case file unchanged after the binding lookup gained
its cycle.

The latest figures come from the whole sign-off run of run 8 on the RTL of commit 2079964, which registers the
binding match bits and groups ahead of the slot select and makes two parser bits constant (Tag Enforcer Design
Plan, section 12). The earlier figures come from the whole sign-off run of run 7 on the RTL of commit b4cd7b7
(run record "Run 7: memory clock tree, repair after routing and the whole sign-off run").

Results
-------

The results are given in the following table.

=================================  ==================================  =====================================
Check                              RTL b4cd7b7 (run 7)                 RTL 2079964 (run 8)
=================================  ==================================  =====================================
bench, ten runs                    all pass, 2.1 s of simulation       all pass, 1.5 s of simulation
``min_frame_cycles``               8.0 (limit 8)                       8.0
``long_beat_cycles``               1.0 (limit 1)                       1.0
``first_beat_cycles``              16 (limit 18)                       17
coverage                           lines 100%, branches 99.0%          lines 100% (999 of 999), branches
                                                                       99.1% (525 of 530)
mutants, all modules               30 of 30 caught (17 drawn again     30 of 30 caught (17 drawn again after
                                   after being set aside by rule)      being set aside by rule, 2 proved
                                                                       equivalent)
mutants, control logic             19 of 20 caught                     18 of 20 caught (1 proved equivalent)
gate-level bench, synthesized      all ten runs pass on each netlist   all ten runs pass on each netlist
and final netlists                 from three random starts and from   (20 of 20 items)
                                   all ones (20 of 20 items)
final netlist against the RTL      open: 17 registers' next states     proved, 31 of 27,156 points on
                                   differ and 2,128 are unmatched      20,000 random cycles (parser beat
                                   (``rtl`` check)                     counters)
four-state reset simulation        no control output unknown in 600    no control output unknown in 600
                                   cycles after reset                  cycles after reset
=================================  ==================================  =====================================

The sign-off lines of the bench, coverage and mutants checks on the RTL of a71bafe were these, and run 8 gave
the same figures::

    PASS  bench        14 of 14 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 159 s
    figures: bench_min_frame_cycles=8 bench_long_beat_cycles=1 bench_cycles=10701 bench_first_beat_cycles=17
    SIGNOFF PARTIAL tag_enforcer (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...

Each own check was seen to fail on a bad input. The four-state reset simulation fails on a top with an unreset
``out_valid`` (``tests/cases/reset_x/unreset_top.sv``), and the SLVT share check fails on a netlist with 30%
SLVT cells (``tests/cases/vt_share/over_limit.v``). The testbench failed on 21 deliberately wrong case files
(every sideband field, data, a removed and an added frame, the watchdog, wrong tick counts) and on 13 port faults
planted in a wrapper around a renamed copy of the top. Those runs were made outside the repository and are not
kept.

Survivors
---------

Two mutants survived the draws of commits a71bafe and 2079964 (run 8), and one more survived the draw of commit
8ac656e. Each was held to be an unreachable change by reasoning that no test checked. The first is now caught by
a test, the second is still a survivor and its argument is checked by assertions, and the third is no longer
drawn.

* ``egress_encap.sv``, ``fetch`` stuck at 0 in ``header_fresh <= fetch_pending && !fetch``. The mutant differs
  only when a template fetch follows another in the next cycle. The argument held that a denied frame never
  reaches the template stage unfetched with its decision made while the egress is idle. It missed that no fetch
  is made while the frame in front sends its header. A short frame on a template without VLAN tags ends in its
  last header beat, and the egress goes from the header state straight to idle. A denied frame that waited
  behind it is then dropped in the same cycle as its own fetch, and the next frame is fetched in the cycle
  after. The backpressure run now sends nine such sequences. Each is a permitted frame with a 12-byte inner
  frame held in its header by a 60-cycle stall, a denied frame of one, two or three beats, and a permitted
  frame on another template. The mutant sums the checksum of the last frame from the denied frame's template
  words, which the mutants check reports as caught (mutant 104, control draw, on the fixed RTL)::

      frame 328 beat 1:
        expected 08004548006411544000a0114c47de99 sop 0 eop 0 empty 0 error 0 reply 0 mirror 1 piece 0 last 0 offset 0 set 0
        seen     08004548006411544000a0116cc7de99 sop 0 eop 0 empty 0 error 0 reply 0 mirror 1 piece 0 last 0 offset 0 set 0

* The same sequence with a denied frame of one beat failed on the RTL of commit b585697. The egress was idle
  again one cycle sooner and took the permitted frame while its header register still held the denied frame's
  template, because the fetch of the dropped frame, landing in the next cycle, also set the header flag of the
  frame loaded behind it. The first beat then carried the denied frame's template (template 19 in place of
  26)::

      frame 328 beat 0:
        expected d04113e5ebf7f35534a5a302810085bc sop 1 eop 0 empty 0 error 0 reply 0 mirror 1 piece 0 last 0 offset 0 set 0
        seen     8b017a3a0f8e28a87288f7238100a61f sop 1 eop 0 empty 0 error 0 reply 0 mirror 1 piece 0 last 0 offset 0 set 0

  This was a fault of the egress, and it is fixed (Tag Enforcer Design Review, T1). The header flag is now set
  only by a fetch that lands while the frame's own fetched flag is set. The one-beat case is part of the
  backpressure run, which gave the lines above on the old RTL and passes on the fixed RTL.
* ``lookup_control.sv``, ``stage_kind[7] == KIND_LATER`` stuck at 1 in ``fragment_read`` (draw of commit
  a71bafe). Every frame then reads the fragment state in stage 7, not only later pieces. The argument rests on
  two conditions that the RTL must never show, and both are now assertions in ``tb/lookup_control_checks.sv``,
  which is bound into lookup control.

  - ``read_beside_write`` fails when a frame that is not a later piece is in stage 7 in the same cycle as a
    first-piece write in stage 8. Such a read would meet the write at the fragment port. Frames issue at least
    two cycles apart, so this is not expected.
  - ``piece_read_lost`` fails when a later piece decides in stage 9 and the fragment port did not serve its own
    read two cycles before, because a write or the table clear took the port. Only then could the found
    registers hold what an earlier read of another frame loaded.

  The design's bench runs on netlists as well and so cannot reach inside the unit. The assertions therefore run
  in a second bench of the sign-off configuration, which repeats all ten runs with the checks bound, in the
  coverage and mutants checks. In the flattened mutant builds lookup control has no instance of its own, so the
  assertions check the RTL and not the mutant, and the mutant still counts as a survivor. ``make
  bench-assert-selftest`` builds the bench with ``tests/cases/bench_assert/forced_conditions.sv`` as its top.
  That wrapper forces each condition on the RTL signals for one cycle of the fragments run, and the target
  fails unless the bench then stops on the assertion of that name and passes with nothing forced. The
  remaining effect of the mutant is a cycle taken from the expiry sweep, which can delay a clear. An expired
  entry is not found whether it has been cleared or not. That part is still reasoning and has no assertion.
* ``lookup_control.sv``, ``head_hashed`` stuck at 1 in ``key_valid = issue_open && head_hashed`` (32 columns,
  draw of commit 8ac656e). The line changed since, and the mutant is no longer drawn.
  The mutant raises ``key_valid`` for a frame that needs no hash (later piece, configuration, malformed). Such a
  frame issues at once, and the cycle after an issue is always closed, so the hash engine's column phase returns
  to its first half before the next key. The hash outputs of the spurious pass are never used, because the
  sequencer counts cycles from each real key transfer.

The design, bench, coverage and mutants checks on the fixed RTL gave the lines below, with the mutant items
of the report. Lines are 100% (999 of 999) and branches 99.1% (525 of 530), as before the fix. The reference
model's tests, the four-state reset simulation and ``make bench-assert-selftest`` pass on the same RTL::

    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        14 of 14 items passed, 249 s
    PASS  coverage     3 of 3 items passed, 262 s
    PASS  mutants      2 of 2 items passed, 494 s
            all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
            control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
            note: survivor 96 (control): rtl/lookup_control.sv:367: 'stage_kind[7] == KIND_LATER' stuck at 1

The gate-level bench was not run on the fixed RTL, because no netlist has been built from it. The synthesized
and final netlists of run 15 come from the RTL before the fix and passed the ten runs without the one-beat case
(``PASS  gatesim  20 of 20 items passed, 532 s``).

Mutants were redrawn after each RTL change, and the figures above are from the last draw.
