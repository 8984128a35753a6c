Design review
=============

The plan was reviewed against the requirements alone by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the bench run or flow run that covers
it. Bench runs are named by their ``+test`` argument (``tb/penwortham_pid_tb.sv``).
Rows C1 to C5 come from a second reading of the plan. Rows F1 to F5 come from a
reading of the plan's floorplan, clock tree and hold sections alone, against the
requirements, after the track table was stood upright. Rows K1 to K7 come from a
reading of the clocking sections alone, against the requirements, after the
clock tree was rebuilt for power in release 1.1. Rows G1 to G5 are the findings that
the 125 MHz grade's plan had to answer, rows G6 to G16 come from a reading of that
plan (``doc/plan.rst``, Speed grades) and its RTL change alone, against the
requirements, and row G17 from the sign-off of run 11.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A legal full event with one 512-entry list and 31 empty tracks in lane 0 took
       about 1,106 cycles a pass. Any list of *n* entries costs 512 + *n* reads of
       one single-port list, so no schedule keeps 1,000 cycles for *n* above about 470.
     - Serious
     - Empty tracks take no stream slot. The single-track list limit is 399
       entries, stated in :doc:`interface` as a rule for the sender. A longer list
       sets ``RING`` and is still processed exactly. The conflict for longer lists
       remains and is measured. The limit was first 416, derived for one long list
       alone. With the worst lane mix (``lanemix``) it gave a 1,017-cycle pass.
     - ``workload`` (goals ``bench_pass_cycles`` and ``bench_event_cycles``),
       ``longlist`` (pass lengths at 399, 400 and 512), ``lanemix`` (the longest
       pass of an event without errors, checked against 1,000 cycles)
   * - R2
     - A 9-bit start cannot encode 512, so a full lane followed by empty tracks and
       an empty track followed by a full one both store start 0.
     - Serious
     - The header carries a mask of tracks with contributions, and the loader keeps
       10-bit list ends.
     - ``corners`` (both events, and a full lane whose last tracks are empty)
   * - R3
     - One-cycle pulses between ``clk`` and ``lite_clk`` are lost or doubled.
     - Serious
     - Counters and status stay in ``clk`` and are read as levels; the clear
       command is a toggle.
     - ``regs`` (events ending on both ``clk`` phases, one clear per write)
   * - R4
     - A reset of one domain alone changes the other domain between clock edges.
     - Serious
     - All logic is reset synchronously from its synchroniser. The sequencer copies
       threshold and pass limit at the event's start. ``s_axis_tready`` is low while
       either domain is in reset.
     - ``resets_alone``, ``resets_min``
   * - R5
     - An ``rst_n`` pulse during hit traffic drops beats that the bus cannot refuse.
     - Serious
     - The hit pipe has no reset and keeps two cycles of latency through either reset.
     - ``hitbus`` (``rst_n`` pulses at several phases, every beat checked)
   * - R6
     - An event with no tracks sends no packet, so every later packet is shifted.
     - Serious
     - Such an event returns one word with hypothesis code 7 and ``tlast``. The
       arg-max has a valid bit, so no candidate ends the passes.
     - ``corners`` (normal, zero-track and normal events in one run)
   * - R7
     - The track table's supply pins reach no grid.
     - Serious
     - Metal5 straps cross all five SRAMs, found by query.
     - Flow check for unconnected supplies, ``signoff run --early``
   * - R8
     - The outline ignored scan flip-flops, and a 3:2 core gave a die ratio of 1.486.
     - Serious
     - The outline counts the cells as they enter placement, and the die ratio is
       exactly 1.5.
     - ``flow/scripts/check_floorplan.tcl`` in CI
   * - R9
     - Two tracks can finish in one cycle, and tracks reach the arg-max out of order.
     - Moderate
     - Each lane retires only in its own slot, and the arg-max breaks equal gains by
       the lower track.
     - ``queue``, ``corners`` (equal gains with the higher track first), and an
       RTL assertion of one finalisation per track per pass
   * - R10
     - ``mu = 0`` or an overflowing alternative reaches a log unit.
     - Moderate
     - All five log inputs are clamped into ``[1, 2^32 - 1]``.
     - ``corners``
   * - R11
     - Pass 1 reads a hit on the edge of the last loading write.
     - Moderate
     - Each pass starts at least four cycles after the last write.
     - ``corners`` (shared hit), and an RTL assertion against a same-address read
       and write on one edge
   * - R12
     - The lane clock gate stops the loader's read-modify-write.
     - Moderate
     - The gate stays open whenever an operation is in flight.
     - Every bench run against the model
   * - R13
     - The change from shift to functional operation is undefined.
     - Moderate
     - Both resets are asserted across the fall of ``test_mode``, and the SRAM
       wrappers hold the enables low while ``scan_en`` is 1.
     - Scan shift simulation followed by a reset and an event (not built yet)
   * - R14
     - A malformed stream makes the loader swallow the next header.
     - Moderate
     - The event ends at ``tlast``, with the rules of :doc:`interface` and error flags.
     - ``malformed``
   * - R15
     - The hit corridor was too narrow for 129 pins on one layer.
     - Moderate
     - A corridor of about 100 um, pins alternating between Metal3 and Metal5.
     - ``check_floorplan.tcl``, global-route overflow
   * - R16
     - SRAM margins were taken from the best case of the datasheet.
     - Moderate
     - SRAM clock pins are clocked about 0.6 ns ahead of their registers.
     - Sign-off setup and hold on the macro pins (not run yet)
   * - R17
     - IR drop judged with the grid fed along every pin proves nothing.
     - Moderate
     - Sources only where the chip's TopMetal2 straps cross the pins.
     - Sign-off ``ir`` (not run yet)
   * - R18
     - The north half of the middle band was overloaded.
     - Moderate
     - The track table moved south beside the loader.
     - Density map at global placement
   * - R19
     - The two clock trees share no path, so derates apply to both in full.
     - Moderate
     - The trees are balanced, and hold buffers on the crossing bits are planned.
     - Fast-corner hold on the crossing paths (not run yet)
   * - C1
     - With one-entry tracks in both lanes, a stall acting ten stages upstream lets
       a two-entry queue overflow and drop finished tracks.
     - Serious
     - No queue and no stall: each lane issues a track's last contribution only so
       that it retires in the lane's own slot, and the finaliser serves the slots in
       fixed order.
     - ``queue``
   * - C2
     - A flip found in the last permitted pass was discarded, so a limit of 1 never
       returned a kaon.
     - Serious
     - The flip is recorded; only its accumulator update is skipped.
     - ``corners`` (limit 1 with a kaon), model self-test
   * - C3
     - With asynchronous assertion, ports keep transferring for two edges after the
       logic behind them has cleared.
     - Serious
     - Synchronous reset from the synchroniser; the handshakes close one edge before
       the logic enters reset and open one edge after it leaves.
     - ``resets_alone``, ``resets_min``
   * - C4
     - ``lite_rst_n`` alone clears the command toggle and creates a false clear.
     - Serious
     - While either domain is in reset and for two ``clk`` cycles after, the ``clk``
       domain copies the toggle and makes no command.
     - ``resets_alone`` (after odd and even numbers of earlier commands)
   * - C5
     - Malformed events were scored with the previous event's table and accumulator
       words.
     - Moderate
     - Tracks without a table beat are no candidates. A hit index at or above *H*
       keeps zero yields and sets ``HIT``.
     - ``malformed``, ``corners``
   * - F1
     - The plan gave the table's box in die coordinates and the extra strap in the
       core's, so the supply join did not add up, and no strap was named for VSS!.
     - Moderate
     - The plan gives every strap over the table in die x, with the bars it joins.
       The power-grid check of the flow and sign-off's grid and LVS checks judge it.
     - ``make pdn`` (grid check), sign-off ``grid``, ``lvs``
   * - F2
     - The table's pins face the corridor's west end, on Metal2 at an off-grid y
       origin, so pin access might fail and the corridor's first registers crowd
       them.
     - Moderate
     - The macro's LEF allows R90. The halo keeps cells 20 um off the table, and
       the router's pin access and zero routing violations are checked on every run.
     - ``route`` stage (violation count), sign-off ``routing``, ``drc``
   * - F3
     - The hit inputs on Metal3 cannot cross the table and loop round its ends,
       up to 845 um in all, where Metal5 has room for every hit input.
     - Moderate
     - Not fixed in this layout: the loops leave the inputs 2.5 ns of setup slack.
       Moving every west hit pin to Metal5 is listed as open in the README.
     - ``route`` stage (hit bus nets that leave the corridor)
   * - F4
     - Hold repair in shift mode runs last and func timing is not read again; the
       corners loaded were not stated.
     - Moderate
     - Both corners are loaded in every repair session. The route stage and the
       ECO stage read func mode again after the clock-tree stage's shift session,
       and sign-off judges both modes at three corners.
     - sign-off ``slack`` (hold/func and hold/shift at slow, typical and fast)
   * - F5
     - The north outputs' 4.35 ns budget against about 2 ns of clock insertion.
     - None
     - Port budgets count from the mean clock arrival at the registers, so the
       insertion delay is not charged to the ports.
     - sign-off ``slack`` (output paths), ``clocks`` (port skew)
   * - K1
     - ``lite_clk`` is moved after a hold repair, so the transfers between the two
       clocks (configuration levels, the clear toggle) could lose their hold
       margin with nothing to repair it.
     - Serious
     - The clock-tree stage rebalances ``lite_clk`` after its last legalization,
       and the route stage and the ECO stage both repair hold after that. The ECO
       stage balances ``lite_clk`` on the extraction ahead of its own hold repair,
       so the last move always precedes the last repair.
     - ``eco.log`` (``lite_clk`` offset), sign-off ``slack`` (hold in both modes at
       three corners)
   * - K2
     - The lane gates' copies are fed by the ungated tree, which runs between
       events too, so the copies cost idle power and not only workload power.
     - Moderate
     - Accepted: the plan counts the tree to the copies as ungated. The copies stay
       because they cut insertion by about 0.9 ns and the tree builder's balance
       chains with it. Workload and idle power are both measured on the closing run.
     - sign-off ``power``, ``make idle-power``, ``make clock-report``
   * - K3
     - Sixteen gate latches stand where the RTL has one a lane, so a check that
       pairs state points one to one could fail, or pass a copy on a wrong enable.
     - Moderate
     - Every copy is wired to its original's own enable and test-enable nets and
       named after it. Sign-off's equivalence proves clock gates as enables; it
       passed 6 of 6 on a tree-stage netlist with the copies.
     - sign-off ``equiv``, ``rtl``, ``gatesim``
   * - K4
     - Each lane's enable and ``scan_en`` nets gain 15 loads along the lane, past
       the fanout limit of 8.
     - Moderate
     - The tree stage's ``repair_design`` buffers both nets before timing repair,
       and every later stage repairs slew, load and fanout again.
     - sign-off ``electrical`` (fanout 8)
   * - K5
     - A 0.5 ns setup margin may leave a hold miss with no legal place for a delay
       cell, and the corner the margin is read at is not stated.
     - Moderate
     - The resizer reads setup at both corners after each insertion. A miss that
       it cannot repair stays a hold violation, which the stage reports and
       sign-off fails.
     - stage reports (hold after repair), sign-off ``slack``
   * - K6
     - Smaller tree buffers could push the port registers' clock later than the
       north outputs' 4.35 ns budget allows.
     - None
     - Port budgets count from the mean clock arrival at the registers (F5), and
       the port registers stay within 0.25 ns of that mean.
     - sign-off ``slack`` (output paths), ``clocks`` (port skew)
   * - K7
     - The clock-wire resistance was fitted to run 8's tree of 16x buffers, and may
       not hold for a tree of 4x and 8x buffers.
     - Moderate
     - The closing run's tree-stage estimate is compared with its extraction in
       the run record.
     - ``measure-slow`` and ``measure-fast`` against the tree stage's log
   * - G1
     - The longest two-lane pass at the 399-entry limit, with lane 0 holding lists of
       108 and 399 entries and five of one entry, takes 1,000 cycles, the bound
       itself, so a register added to the pass's loop (stream, sums, arg-max,
       decision, update) breaks it.
     - Serious
     - No 125 MHz change touches the pass's loop. ``init_tracks`` acts in the first
       cycle of loading only.
     - ``lanemix`` (999 cycles) and ``longlist`` (959 cycles at 399 entries),
       sign-off ``bench`` on run 11, the closing run; the 108-and-399 mix, 1,000
       cycles (``runs/pass-bound.rst``)
   * - G2
     - The outline is fixed and the floorplan check holds the starting utilization
       to 53 +- 0.5%; at 53.37% an RTL addition has about 3,600 um2.
     - Moderate
     - The only addition is one scan flip-flop. Cells that repair adds after
       placement do not count.
     - ``make check_floorplan`` (starting utilization): 53.47% on 407210c in CI,
       0.03 points inside the band
   * - G3
     - Global route read run 10's worst class 0.75 ns worse than the extraction, so a
       trial judged at global route alone can be routed for nothing or dropped wrongly.
     - Moderate
     - ``make path-classes`` gives each class at global route and on the extraction;
       the offsets are in ``runs/grade125-step1.rst``, and trials are judged class
       by class with them.
     - ``runs/grade125-step1.rst``; on run 11 global route read the update class
       0.47 ns worse than sign-off (-0.395 against +0.076 ns), past the 0.30 ns
       offset of step 1 (``runs/grade125-trials.rst``)
   * - G4
     - A new clock tree may be credited with more than it gives the worst path.
     - Low
     - On run 10's worst path the launch is 0.04 ns early without derates and the
       derates cost 0.21 ns; a 2.2 ns tree would save about 0.03 ns. No new kind
       of tree is built, and ``clk_insertion_delay`` stays pending.
     - ``runs/grade125-step1.rst``
   * - G5
     - At 8.0 ns the two-port macro's read keeps 0.04 ns when the macro is clocked
       with its register, and nothing sets the macros' clock lead.
     - Moderate
     - The plan derives the read budget from the macros' slow models. Run 10's reads
       keep 0.86 ns and more at 8.0 ns, with leads of 0.7 to 0.95 ns.
     - Macro rows of ``make path-classes`` on run 11: reads keep 0.85 to 0.97 ns,
       address, data and enable 0.93 ns or more; sign-off ``slack``
   * - G6
     - The assertion on ``init_tracks`` rechecked only the phase register, had no
       guard before the first reset, and is absent from netlist simulation.
     - Low
     - It waits for the first reset and checks PHASE_LOAD with no RECORD write and
       no end of loading. That no reader is active in PHASE_LOAD is argued in the
       plan from the units' phases; netlist simulation carries no assertion.
     - Every RTL simulation of the bench; with the condition mutated to
       PHASE_IDLE the bench fails 11 of 16 runs
   * - G7
     - The update-loop budget tabled a path from the add stage's
       ``add_match_history``, which is no loop.
     - Moderate
     - The table now follows the loop from the write register through
       ``sum_on_write`` and back (run 10 at 8.0 ns: -0.050 ns in lane 0, +0.051 ns
       in lane 1), and names the other path apart.
     - Update-loop class of ``make path-classes``: no failing endpoint on run 11's
       extraction. The class report still files the paths from ``add_match_history``
       under the update loop, so it gives no slack for the loop alone
   * - G8
     - The measured column did not add up, and the spare time of the budget rested
       on no trial.
     - Moderate
     - The column is taken from one path report and adds up; the closing run's
       class table gives the measured slack.
     - Run 11's class tables (``runs/run11-classes.txt``): no class fails on the
       extraction
   * - G9
     - Ports (-0.340 ns), other clock-gate enables (-0.370 ns) and other (-0.469 ns)
       had no planned fix.
     - Moderate
     - Weak cells take 1.3 to 3.1 ns of each of their worst paths, which change 2
       addresses; ``s_axis_tvalid`` still reaches the loader's registers.
     - Run 11's class tables: none of the three fails at global route after
       repair but other clock-gate enables (-0.098 ns) and other (-0.005 ns), and
       none on the extraction
   * - G10
     - Run 10's track table reads later than its registers, against the plan's
       rule of a lead of at least 0.2 ns, and no script holds the lead.
     - Low
     - The plan states what each macro needs (the lists and accumulators no
       later than their registers) and that the flow does not set it.
     - Macro rows of ``make path-classes`` on run 11: the track table's read keeps
       0.96 ns
   * - G11
     - A background beat takes two cycles, so a full event loads in about 1,600
       cycles, not 1,350, and loading plus six 1,000-cycle passes and the results
       would exceed 7,590 cycles; the bound holds only because the last pass has
       no update, which the plan does not argue.
     - Moderate
     - Not fixed in this release. The measured figure is the workload's 5,129
       cycles; no bench run builds the worst-case event.
     - ``workload`` (5,129 cycles); the worst case is not run
   * - G12
     - Sign-off compares the built views with release 1.1's.
     - Moderate
     - The closing run's views become release 1.2 and ``[[rebuilt]]`` points at
       them.
     - sign-off ``rebuilt``: 3 of 3 on release 1.2's record run
       (``runs/release-1.2.txt``)
   * - G13
     - The plan's synthesis change named no trial, and ``flow/config.mk`` said that
       the target had changed the adders.
     - Low
     - Trials tA to tC are recorded; the comment says the area script ignores the
       target.
     - ``runs/grade125-trials.rst``
   * - G14
     - The plan's starting utilization (53.44%) is stale.
     - Low
     - The closing run's floorplan check gives the figure in the README.
     - ``make check_floorplan``: 53.47% on 407210c in CI
   * - G15
     - "No new tree is built" hid that the tree is rebuilt on the new placement and
       that the clock-gate classes lose 0.60 to 0.85 ns to early gate clocks.
     - Low
     - Reworded; the gate classes are named.
     - Run 11's class tables
   * - G16
     - The plan gave the earlier releases' period as 8.6957 ns where their SDC says
       8.69565 ns, and the RTL comment gave the first reading phase as the next cycle.
     - Low
     - Both corrected.
     - None needed
   * - G17
     - The ECO stage's setup repair strung 82 new buffers into two chains of
       ``sg13g2_buf_1`` ahead of two update-stage registers on run 11's routed
       database. The resizer read a gain; the stage's own extraction after routing
       read -1.014 ns and sign-off -1.283 ns, and the stage went on regardless.
     - Serious
     - The ECO stage repairs setup by sizing alone and removes any chain of new
       buffers, each one found by the timer before removal (d5590e2). The stage
       still does not stop when its routed slack is worse than its estimate.
     - Run 11 with d5590e2: 0 chained buffers, sign-off +0.076 ns; the chain check
       found and removed exactly the 82 buffers on run 11a's database
       (``runs/grade125-trials.rst``)
