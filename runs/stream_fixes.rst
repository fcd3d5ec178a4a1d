Stream fixes (release 1.4)
==========================

Release 1.4 mends four faults at the ports (specification, section "Stream
fixes (release 1.4)") and lays the top out again around release 1.3's
quadrant. This record covers the flow's first trial, the first builds, the
review's finding that changed the RTL, the bench's fit into twelve runs, the
mutants that the first bench missed and the sign-off runs with ``--record``.
The release run is recorded in "Rebuild from a clean checkout", section
"Release 1.4".

Flow trial
----------

Before the mended RTL existed, the new top flow ran on release 1.3's top
netlist into a scratch folder: floorplan to routing took 28 s and the spare,
repair, antenna and finish stages 40 s, with the router's timing at +0.726 ns
setup (slow) and +0.045 ns hold (fast). Its pin orders equalled release 1.3's.
The project's spare check failed it:

.. code-block:: text

   check_spares: spare area 4352.7 um2, 2.04% of 213420.6 um2 of other standard cells, limit 2%
   check_spares: FAIL, tdca: spare area 2.04% over 2%

The spare stage had counted 1.94%, because it weighs the spares against
every cell but the fill, tap and decap cells included, while the check
counts logic cells only. The groups are set by the rows' geometry (101 here,
98 in release 1.2's top), and the fresh top holds fewer cells than release
1.0's ECO'd top, on which release 1.2 placed its spares. With the mended RTL
the top has more logic and the check passed (98 groups, 1.90%, then 99 groups,
1.93%), so no setting was changed. The margin is small, and a later top with
less logic could miss the 2% again.

First build
-----------

The first mended RTL built in 100 s from synthesis to views: 6,010 cells,
96 registers more than release 1.3's top, slack +1.90 ns at synthesis; the
router gave +0.599 ns setup and +0.060 ns hold after the spare stages, which
found nothing to repair. A sign-off run of its logic, timing and layout
checks passed all 18 that it ran, with setup +0.562 ns and hold +0.057 ns,
and failed power and IR drop only because the bench still expected
``REVISION`` 0x13. A run of DRC and LVS alone passed DRC in 3,378 s (the
quadrant, not yet signed off, was checked flat) and failed LVS on the
quadrant alone: "nothing shows that this macro is clean". Both go once the
quadrant's run passes.

Review and the READOUT during a flush
-------------------------------------

The review (design review, section "Review of the stream fixes (release
1.4)") showed that the first RTL held a READOUT back until a ``clk_fmt`` flush
had ended, so a START 4 cycles after a READOUT of quadrant 0 won where the
order table gives the readout. The merge now holds back only a status frame,
and a READOUT that meets a status frame in flight. The new ``flush_race``
test fails on the first RTL:

.. code-block:: text

   flush_race, READOUT of quadrant 0 5 edges after the rst_fmt_n release, START 4 edges later: the START was taken and the READOUT refused, expected the readout to run and the START refused

``make stream-fixes-flush-race-case`` keeps this: it puts the old condition
back (``tests/cases/readout_waits_for_flush.patch``) and the ``fmt_reset`` run
must fail. The second build gives DEF sha256 5c5ba0e9c129, 99 spare groups
and router timing of +0.599 ns and +0.060 ns.

Twelve runs
-----------

The first quadrant sign-off with the new bench failed the design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/runs: 16 runs (at most 12)

Sign-off allows twelve runs, so each new test now runs after the test of an
existing run, from a fresh reset of both sides: ``readout``, ``core_reset``,
``fmt_reset`` and ``cuts`` host them (``bist`` could not, because its memory
models inject faults for the whole run). The workload and random runs are
unchanged, and so is the workload's cycle count (12,766), which sign-off
records. The twelve runs take 83 to 88 s one after another in Verilator here,
against 50 to 57 s for release 1.3's bench on this machine, so the guide of
40 s for all runs together is not met; sign-off's bench, gate-level and
mutant checks passed within their time-outs.

Mutants
-------

The top's first whole sign-off caught 28 of 30 mutants and 18 of 20 in
control logic, over the bars, but three survivors lay in the new logic:

.. code-block:: text

   6,all,survived,,"...tdca_readout_merge.sv:215: bit 0 of 'written - status_end' stuck at 0, in the logic of u_readout_merge.status_reached"
   92,control,survived,,"...tdca_status.sv:79: bit 1 of 'settle_acquire[q] - 3'd1' inverted in 'settle_acquire[q] <= settle_acquire[q] - 3'd1;'"
   109,control,survived,,"...tdca_readout_merge.sv:109: 'status_flight || status_again' stuck at 0 in '!(status_flight || status_again)'"

The fourth, mutant 27 (an intensity stage left without reset), has survived
since release 1.0 and is proved harmless at the ports on release 1.0's top by
``make survivors-proof-top-27`` (see "Surviving mutants of the last sign-off"); the intensity pipe
is unchanged in release 1.4, but that proof was not run on its top. The bench gained a check for
each of the three: a status frame that moved whole while words of a READOUT
wait behind it is not sent again (``fmt_reset``), a status frame sent again
comes before the frames of a READOUT that arrived during the flush
(``fmt_reset``), and a CLEAR 8 cycles after a STOP is refused and one 9 cycles
after is taken (``readout``; the interface now gives that boundary). Each
fails on its mutant:

.. code-block:: text

   status_cut, rst_fmt_n after a status frame that moved 2 and 2 words, then 0 words of a READOUT, phase 1: a status frame that had moved whole was sent again after rst_fmt_n
   status_cut, READOUT of quadrant 1 during the flush after a status frame cut after 0 words, 4 edges after the release: READOUT frames came before the status frame sent again, whose STATUS came first
   stop_start, CLEAR of quadrant 0 8 edges after its STOP: CLEAR taken, expected refused until 9 edges after the STOP

The first catches its mutant only where the reset beats the FIFO's refill of
one slot, which depends on the phase of the two clocks: two of the four
phases with seed 1, three with seed 2, so it stays a weak check.

Sign-off runs
-------------

The first ``--record`` runs, of the working checkout on top of commit 046dea3
with the bench of sixteen runs, failed the design check on the run count
(and the top the levels check, since the quadrant had failed), passed every
other check and wrote release 1.4's rows of ``runs/signoff.csv``. Their
figures do not depend on the number of runs. After the bench was fitted into
twelve runs, whole runs with ``--record`` at commit 8ce6af9, quadrant then top,
compared the lock and ended

.. code-block:: text

   SIGNOFF PASS quadrant_stream_fixes: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tdca_stream_fixes: 30 passed; not applicable: frozen, rebuilt, faults, record

and wrote the same rows again, so the file did not change. The top caught 29
of 30 mutants and 20 of 20 in control logic; only mutant 27 survived. The
quadrant caught 28 of 30 (two more proved equivalent) and 18 of 20, and in
the release run 27 of 30, where mutant 30, which only the quadrant's own bench
catches, survived as in earlier releases. Beside the known mutants 3, 94 and
99, mutant 0 (bit 8 of bank 3's
``recent_address`` stuck at 0) survived. It was not analysed in this session
and has no better test yet.

Project checks
--------------

On the second build and the first ``--record`` runs' netlists and parasitics:

.. code-block:: text

   flat_timing: func slow setup WNS 0.099 ns TNS 0.000 ns
   flat_timing: func fast hold WNS 0.050 ns TNS 0.000 ns
   edge_paths: quadrant 0 corner slow delay 2.696 ns target 4.0 ns limit 4.0 ns met
   edge_paths: quadrant 0 corner slow spread 417 ps target 600 ps limit 600 ps met
   scan shift: passed, 8 chains, lengths 2266, 2271, 2270, 2267, 2266, 2271, 2468, 2473
   reset x: passed on the netlist: 626 samples of cmd_ready, readout_valid, tdc_edge and intensity_out, all known, and 4 readout words with known data
   hold_buffers: share 0.79% target under 10% met
   current_density: tdca PASS: every segment and via within the DC limit, worst 0.272 of the limit on VDD Metal1
   check_spares: PASS, tdca: 519 spares in 99 groups, one prefix spare_, none banned, every site within 197.5 um of a group, 1.93% of the standard-cell area
   check_banned: PASS, tdca: no banned cell
   pin order: PASS, every file equals release 1.0's

The worst setup path of the new top is the recovery of the synchronized
``rst_core_n`` at ``u_port3.abort_out``, the east end of the quadrant row:
the reset leaves ``u_reset_core.release_chain[1]`` at 3.31 ns and crosses the
top through a chain of about 40 buffers that the repair added for slew and
length. It is met by 0.101 ns at the slow corner. The first build, placed
differently, had +0.562 ns, so this slack moves with placement and is the
first place to look if a later change of the top misses timing.
