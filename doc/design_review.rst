Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and later by a second reading of the plan against the requirements. Each row gives the failing case, its severity, the fix and the test or run that covers it. A row whose test or run does not exist yet is marked open. Test names are pytest node names under ``tests/``; runs are records under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A delay cell placed 20 to 45 um from its load, or a long rerouted net into an SRAM input, breaks the antenna ratio; the baseline reroutes nothing new and stays clean.
     - high
     - Apply runs ``check_antennas`` after the first detailed route, then up to three passes of ``repair_antennas`` and detailed routing; the diodes are written to the change list; antenna counts take part in round ranking.
     - ``test_apply_antenna.py``: a buffer placed 430 um from its load, whose new net runs 833 um on Metal3 and reaches its driver through Metal5, breaks the ratio (748 against 200 at the load, counted by a plain OpenROAD route of the same edit); apply repairs it with two diodes and a replay places the same ones. signoff ``antenna`` passes on the reduced and full-size results (``runs/ci.md``, ``runs/fft-full-eco.md``). By the kit's ratio a flip-flop's D pin needs over about 110 um of one lower layer to break it, so a cell 20 to 45 um away breaks it only with a worse layer split.
   * - R2
     - A third round detours a critical net and moves a clock trunk; it is written out although round 2 met the WNS bar.
     - high
     - Each accepted round keeps its database, SPEF and list length; a round that ranks worse is rejected, the list cut back and the best round written.
     - ``test_rounds.py::test_regressing_round_is_rejected_and_the_list_cut_back``; round log in ``runs/fft-full-eco.md``
   * - R3
     - A func-critical ``xor2_1`` with eight loads can only be cloned, and the clone could neither be replayed nor pass the logic bar.
     - high
     - ``clone`` and ``move`` ops with preconditions; the logic bar is signoff's frozen list.
     - ``test_changes.py::test_every_op_survives_write_and_load``; signoff ``equiv`` and ``frozen`` on the result
   * - R4
     - Downsizing off a func-critical net gains func TNS and costs test endpoints; a few hundred such trades spend the test mode's allowance.
     - high
     - A setup candidate is kept only if no mode's slow-corner TNS gets worse beyond the noise floor; targets come first from the mode furthest from its 80% mark.
     - ``test_planner.py::test_setup_candidate_that_worsens_the_other_mode_is_refused``; per-mode TNS in every round log
   * - R5
     - The extraction and the calibration did not repeat the judge's recipe, and hold had no guard band, so an endpoint left at +3 ps fails at the judge.
     - high
     - The tool repeats signoff's recipe (cut resistances from the technology LEF, nominal rules, capacitance scaled 1.12 and 0.88); calibration compares WNS, every hold endpoint under 50 ps and the 100 longest nets; hold keeps at least 10 ps.
     - calibration record ``runs/fft-full-calibration.md``
   * - R6
     - A register whose mux bypass input fails hold while the sum input is setup-critical: only the endpoint qualified, so the miss was called unfixable.
     - high
     - Insertion points are the net branches along the whole failing path, side inputs included, each split over its own physical loads.
     - ``test_planner.py::test_hold_delay_goes_on_the_bypass_branch``
   * - R7
     - The flow's one-corner SPEF given for both corners, or a list replayed on a copy with one SRAM moved, was accepted.
     - high
     - The tool extracts and compares a given SPEF net by net; the list header carries the start database's digest and every new site must be free or fill.
     - ``test_inputs.py::test_list_replayed_on_a_moved_macro_fails_before_any_change``, ``test_spef.py``
   * - R8
     - Most cells on the failing adder and multiplier paths come in one size, so sizing alone cannot recover 80% of the TNS.
     - high
     - Setup moves include removing the stock repair's buffers, sizing, buffering side loads and useful skew at failing capture registers whose launched paths have slack; recovery per class of move is measured on the frozen start.
     - ``test_useful_skew.py``; release 2.0 in ``runs/release-2.0-fft.md`` (97% of the slow TNS recovered in each mode on the first FFT start, -48.142 to -1.610 ns, with 71 useful-skew cells and 81 buffer removals), ``runs/release-2.0-ldpc.md`` (95%, -143.340 to -7.671 ns) and ``runs/release-2.0-fft2.md`` (100%), and the idle CI run at e25730e in ``runs/ci.md`` (83%, -2.289 to -0.380 ns)
   * - R9
     - A hold chain sized at the fast corner falls short at the slow corner on an SRAM input, whose hold requirement grows faster than the chain's delay.
     - high
     - The chain must cover the need at every corner in every mode.
     - ``test_planner.py::test_ram_hold_chain_covers_the_slow_corner_too``, ``test_fix.py::test_fix_covers_the_ram_hold_need_at_every_corner``
   * - R10
     - Three rounds at 16 to 22 minutes each do not fit the hour.
     - medium
     - Two rounds and the confirming extraction; wires of nets near new cells are destroyed before routing; a third round only within the time limit.
     - round times of release 2.0 on the first FFT start in ``runs/release-2.0-fft.md`` (562 s for the first round and 395 s for the second, and 17 minutes for the whole fix with its last extraction, on a machine shared with two other release runs); the decoder's three rounds took 18 minutes in all (``runs/release-2.0-ldpc.md``)
   * - R11
     - A 64-point configuration keeps two multipliers and about 14,000 cells, too many for twenty minutes of CI.
     - medium
     - The CI configuration has 16 points, one multiplier, one SRAM and both modes (about 6,000 cells); faulted copies run in parallel.
     - CI time in ``runs/ci.md`` (the idle run at e25730e: 467 s, with the second drop's reduced block, its SRAM placed by script, and the reduced benches of both FFT drops and the decoder)
   * - R12
     - With a 40 um halo and a 20 um radius counted from the pin, no site near an SRAM pin qualified.
     - medium
     - The radius counts from the nearest row site to the target.
     - ``test_sites.py``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - A pin swap moves a live path under ``set_false_path -through g/A``, so a real violation signs off clean.
     - high
     - Every pin, cell and net that a mode's SDC names is protected from ``swap_pins``, ``clone`` and ``remove_buffer``.
     - ``test_changes.py::test_swap_under_a_false_path_is_refused``, ``test_planner.py::test_buffer_named_in_an_sdc_exception_is_not_removed``
   * - N2
     - A hold path that needs two buffers has no single insertion point with the setup slack for both, so a fixable miss is reported unfixable.
     - high
     - Delay may be spread over several points of one path; a miss is unfixable only when no distribution qualifies.
     - ``test_planner.py::test_hold_delay_spread_over_two_branches``
   * - N3
     - A round that clears the last hold violations moves WNS by 3 ps and is rejected for being worse than the last round, although every bar is met.
     - high
     - Rounds are judged against the final bars relative to the start, and ranked by violations left, then setup shortfall, then area.
     - ``test_rounds.py``
   * - N4
     - A clock leaf net over its capacitance limit after extraction has no permitted fix, yet the bar is zero.
     - high
     - Clock nets that are not dont-touch get electrical repair (driver resize or split), checked in every scenario.
     - ``test_clock_repair.py::test_overloaded_clock_leaf_is_repaired``, ``test_clock_repair.py::test_clock_resize_that_breaks_fast_hold_is_not_kept``, ``test_clock_repair.py::test_dont_touch_clock_leaf_is_reported``
   * - N5
     - Antenna diodes added in round 1 are not in the change list, so a replay of a two-round list cannot recreate round 2's preconditions.
     - high
     - A ``diode`` op records each diode that antenna repair adds, with its site, and apply recreates them before the next round's preconditions.
     - ``test_diode_replay.py`` (a two-round list whose second round splits a net holding the first round's diode, and the refusal of a list that names a diode no op creates)

Review of landed work
---------------------

The full-size run on the frozen 9.6 ns start (tool at 77ba398, ``runs/fft-full-eco.md``) was read as a block owner would read it before taking the tool. Each row below is a fault that the run or its records showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Useful skew held each cell to 350 ps but not each register to the port-skew limit. Stage 7's ``out_re[5]`` register ended 517 ps after the mean at func slow behind one such cell, and 72 skew cells moved test mode's ``hclk`` mean 17 ps later, which put 15 more early port registers over. signoff's ``clocks`` check was worse than the baseline on both blocks.
     - high
     - A skew move is kept only if every port register of the clock stays within the limit less a 20 ps guard band from the mean, with the mean's shift counted, or no further out than in the start. The port-register set, the mean and the limit are the tool's own (``port_skew`` keys); on the full start the set equals signoff's 2126 registers. Clock nets are no longer rerouted for lying near a new cell.
     - ``test_port_skew.py`` (one register already over, a move that shifts the mean, the guard band, the fast corner, the register definition); full-size run in ``runs/fft-full-eco.md``
   * - L2
     - The last full-size hold miss (test fast, -20 ps at stage 7's twiddle SRAM ``A_MEN``). The trial records show the endpoint at +24 ps in the timers when round 2 was planned, so it got no plan. Round 2's incremental route rerouted an untouched 480 um net of the path, which lost 22 fF and 44 ps. Round 3's buffer, planned on the timers' estimate, left -14 ps.
     - high
     - Each round records the planned hold slack of every endpoint near the guard band, and after extraction keeps the loss as that endpoint's margin, which later rounds plan on top of the guard band (at most 100 ps). Trial records are written for every round (``rounds/N/trials.jsonl``). The run with this fix left another SRAM input at -2 ps after a buffer beside it lost 35 ps more than the timers saw, so every macro input pin is now planned with a margin of at least ``limits.macro_pin_hold_margin_ps``, 34 ps by default, derived in the specification from the reroute loss and the SRAM's hold table.
     - ``test_hold_margins.py`` (the SRAM case in numbers, a margin against no margin, the floor at a macro pin), ``test_macro_pin_margin.py`` (the key and its default); the third and fourth full-size attempts in ``runs/fft-full-eco.md`` (one violation of -2 ps left, then none)
   * - L3
     - Round 3 of the same run was better in WNS, TNS and hold WNS with the same bar state as round 2, and was rejected because a tie kept the earlier round.
     - medium
     - On a tie of the bars the rank goes on to hold TNS, then setup TNS, then area, each with its tie band.
     - ``test_round_rank.py`` (the recorded figures of rounds 2 and 3)
   * - L4
     - A tie cell driving many spread loads was reported ``no_candidate``, leaving slew violations.
     - high
     - A net driven by a tie cell is split among copies of its tie cell: its loads are cut into clusters by place until each cluster meets 80% of its slew and capacitance limits and the fanout share by the planner's own wire and pin estimates, and every cluster but the one that keeps the original cell gets a ``clone`` near its centroid. The split passes the site map and the area budget and is kept without a what-if trial (specification, Planning, tie nets).
     - ``test_tie_split.py`` (40 loads over about 600 um, the cut rule, dont-touch, area budget, and an applied case whose tie nets are within the slew limit after extraction); the tie trial on the reduced block (signoff `frozen` and `equiv` pass with an added tie cell)
   * - L5
     - No FFT object was dont-touch, so the rule was seen only in unit tests. With the synchronizer flops marked, the old rule also barred a hold chain in front of a first stage, which test mode's crossings need.
     - medium
     - The FFT's run configuration marks both flops of every synchronizer, the nets between them, the clock mux and the divided clock's buffer. A dont-touch cell is never resized, removed, moved, cloned or given swapped pins, but a new cell may drive one of its inputs. ``scripts/dont_touch_edits.py`` lists the edits of a change list that name a dont-touch object, and ``scripts/dont_touch_check.py`` compares every dont-touch cell and net of the start database with the result's, which also catches an edit that changes a dont-touch object without naming it.
     - ``test_dont_touch.py``, ``test_dont_touch_check.py``; the change list and the database of the full-size run in ``runs/fft-full-eco.md``
   * - L6
     - No DRC figure existed for the baseline or the result, although no new DRC violation is a release bar.
     - medium
     - ``scripts/stream_gds.sh`` merges a variant's database into a GDS as the flow does, and signoff's DRC (main rules) runs on the start, the baseline and the result.
     - DRC table in ``runs/fft-full-eco.md``
   * - L7
     - With the port-skew rule of L1, every useful-skew move on the FFT was refused, because test mode's 62 host registers sit 1.43 ns (0.78 ns on the reduced block) before the host clock's mean and every move shifts the mean later. The reduced block then recovered 28% of its slow TNS against the bar of 80%.
     - high
     - Port balance: a delay chain in front of the clock subtree that holds the early port registers and no other port register, sized per corner between the least delay that brings the farthest one inside the bound and the most that keeps the nearest one from passing the mean. A clock that the group fills sets no bound. The move is kept only under the same setup, electrical and port-skew checks as a skew move.
     - ``test_port_balance.py``; the reduced block's TNS 28% to 98% in ``runs/port-skew.md`` and ``runs/ci.md``; full-size run in ``runs/fft-full-eco.md``

Second release
--------------

One reviewer read the requirements and the plan's part on the second release (the decoder and the FFT's second netlist drop), with no part in writing it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Planning phases have time shares inside the run's time limit. The same commit on the same start planned 475 edits in round 1 on a quiet machine and would plan fewer beside a stock flow or a judge, so two runs of one release could differ.
     - medium
     - A run stops at its round limit or with nothing left. A release run's time limit is set so that no planning phase reaches its time share, its record says whether one did, and the baseline is made again with the release commit's apply.
     - the time-share lines of the run logs in ``runs/ldpc-full-heldout.md``, ``runs/fft2-full-heldout.md`` and ``runs/ldpc-full-rerun-1.md`` (no phase reached its share); the three runs of release 2.0 (``runs/release-2.0-ldpc.md``, ``runs/release-2.0-fft2.md``, ``runs/release-2.0-fft.md``) repeat the first reruns of the same planner and apply round for round, on starts rebuilt on a new machine and beside each other
   * - D2
     - One run configuration per block held both the design's description and the tool's margins, so a margin raised in the decoder's file would have looked like a description.
     - medium
     - A block's description (``blocks/DESIGN/block.toml``) holds design facts only and is frozen with its start; ``scripts/eco_config.py`` adds only the run limits, and every margin and guard band is the tool's shared default. A run record lists each ``[limits]`` key of its run configuration.
     - ``test_eco_config.py`` (the FFT's configurations unchanged from the description); the ``[limits]`` lines of ``runs/ldpc-full-heldout.md`` and ``runs/fft2-full-heldout.md``
   * - D3
     - The decoder's cell range was checked on yosys counts, but 11 macros of tied-off pins and the clock tree of some 3,700 flip-flops put the routed block over 30,000.
     - medium
     - The range is counted on placed standard cells without fill, tie cells and the clock tree included. At Z = 36 the flow placed 37,857 cells, so Z moved to 24.
     - "Decoder full-size block: sizing, floorplan and period runs" and the decoder's start record (26,033 placed cells, 1,231 tie cells, 578 clock-tree buffers)
   * - D4
     - Case analysis on a data mux in front of each macro gives each mode its own side, and both modes share one clock tree, so a bist-mode hold miss at a macro pin always has a fix that no functional path sees; the decoder cannot trade hold in one mode against setup in the other.
     - medium
     - Kept: it gives mode-specific paths at the SRAM pins. The trade through a clock mux is covered by the FFT's starts only.
     - the decoder's specification (memory test); the second drop's held-out run (``runs/fft2-full-heldout.md``, test-mode hold 404 to 0) and release 2.0 on both FFT starts (``runs/release-2.0-fft2.md``, ``runs/release-2.0-fft.md``: test-mode hold at every corner to 0, slow TNS recovered by 100% and 97%)
   * - D5
     - The release budget counted three runs where the process needs at least five, and two tool runs near 28 GB each do not fit in 48 GB together.
     - medium
     - The budget counts the held-out runs and the reruns on kept starts, then the release runs; tool runs go one at a time unless their measured peaks fit together. ``scripts/peak_memory.sh`` measures each run's peak over the whole process tree.
     - step times and peak memory in ``runs/ldpc-full-heldout.md`` (3.7 GB), ``runs/ldpc-full-rerun-1.md`` (3.8 GB) and ``runs/fft2-full-heldout.md`` (4.9 GB): two tool runs fit in 48 GB together; the three release 2.0 runs went side by side, and the summed resident memory of each, sampled every 5 s, peaked at 6.4, 13.9 and 19.0 GB, during their stock flows (``runs/release-2.0-ldpc.md`` and the others)

Third release
-------------

One reviewer read the requirements and the plan's part on setup closure, with no part in writing it, and looked for faults in ordinary operation, at limits and mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - After the bars are met, a closure round that moves a multiplier register reroutes every net with a pin near it. A hold endpoint at +3 ps that no edit touched falls to -1 ps, the round is rejected, and planning again gives the same edits and the same loss, so the second rejection ends the run with no gain.
     - high
     - A closure round is a whole round, in which hold plans with every margin learned so far, those of rejected rounds included, and the edits whose reroute region held a net of a regressed path go to an exclusion list that later plans leave out (specification, Rounds and acceptance).
     - ``test_closure_rounds.py::test_round_after_a_rejected_one_leaves_out_its_edit_by_the_regressed_net_and_plans_the_loss`` (a whole fix run on fake tools: round 1 is rejected for a 24 ps reroute loss, its upsize near the regressed net is excluded and the next round plans the learned margin), ``test_edit_whose_reroute_region_holds_a_regressed_net_is_excluded`` and its neighbours; the decoder's first closure run (``runs/ldpc-full-closure-1.md``), where round 6 refused two candidates as regressed after round 5's rejection and still lost the same 25 ps at read-data registers that no edit touched, a loss that the round's own edits do not name. Its cause is traced in ``runs/ldpc-closure-round-loss.md`` (the replay reroutes the kept clock port net ``clk``, and the exclusion list skips clock nets), and the rule that would remove it, keeping every kept clock net's wire fixed through each detailed route, is not built
   * - T2
     - Delaying the next stage behind a capture register costs hold at those registers from launchers that are not delayed (a stage's control counter, host registers through the test clock mux), so the trial refuses the candidate, and relaxing the trial leaves chains untimed and unpriced.
     - high
     - The hold chains that a skew-across-stages candidate needs are planned with it under the hold phase's setup rule, and cells and chains are timed and charged for area as one candidate. A candidate whose hold cannot be repaired so is refused (specification, Planning, Closure).
     - ``test_stage_skew.py::test_stage_candidate_is_kept_with_its_hold_chain`` and ``test_stage_candidate_without_setup_room_for_the_chain_is_refused`` (a two-stage case with a second launcher), with the area, port-skew, clock-slew and 350 ps refusals beside them
   * - T3
     - The per-round estimate left no room for closure rounds in the hour, the closure area counted the quarter held back for the last round, and a run ended by elapsed time gives different netlists on a busy machine.
     - medium
     - The budget uses release 2.0's measured rounds, closure area is stated net of the quarter, and a release run stops on its round limit, with the record saying which limit stopped it.
     - the release 3.0 records (``runs/release-3.0-ldpc.md``, ``runs/release-3.0-fft2.md``, ``runs/release-3.0-fft.md``), each with its round times, stop reason and area. With a round limit of 7 and a time limit of 240 minutes, the runs stopped on ``rejected_twice`` (decoder, after 6 rounds), ``nothing_left`` (second drop, after 2) and ``rejected_twice`` (first FFT start, in its seventh round), never on the time limit. Each repeated the rounds of the same code's earlier run on its start with the same figures on a machine loaded differently, so the result does not depend on the load
   * - T4
     - A bound made of clock-to-output, setup time and one wire is far below the period on the FFT's multiplier paths, so every endpoint would be reported reachable.
     - medium
     - The bound counts every cell of the path at the largest size of its family with its present loads and each net's shortest wire, and an endpoint whose bound is not negative is reported unresolved with the reason that stopped the moves (specification, Planning, Bound).
     - ``test_bound.py::test_sram_to_register_path_is_out_of_reach`` (an SRAM read path through two cells, bound -0.0494 ns worked by hand from the case's Liberty) and ``test_logic_path_within_reach_keeps_the_planner_reason``
   * - T5
     - A register moved toward its macro keeps the extracted wires of its nets in the what-if timers, which predict no gain, and its clock leaf is rerouted outside the skew rules.
     - medium
     - Every net with a moved or removed pin is estimated again from its new pins before the trial, and a register move is a clock-net edit under the clock-slew and skew rules (specification, Planning, Closure).
     - ``test_closure_moves.py::test_moved_cell_nets_take_the_calibrated_wire_of_their_new_pins``, ``test_moved_register_path_delay_falls_with_its_new_wire`` and ``test_move_that_takes_the_clock_leaf_over_the_slew_limit_is_refused`` (real timers on a capture register 112 um from its driver)

FFT resets
----------

A reading of the FFT engine's reset rules against its RTL found these faults in both drops. The mended design itself has not had a separate review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``rst_n`` reset the datapath end of the twiddle handshake and ``hrst_n`` the host end. With ``hclk`` at 23.9 ns and the request toggle at 1, a ``TW_DATA`` write followed within two ``clk`` cycles by ``rst_n`` lost the word while ``busy`` read 0; other timings brought ``busy`` back with nothing pending, so the next word was ignored, and a short ``hrst_n`` made the datapath repeat a finished transfer while the host reloaded the holding register.
     - high
     - Both ends of the twiddle transfer follow ``hrst_n`` through a reset synchronizer of their own on the datapath clock, as the schedule transfer did, and ``h_ready`` waits for that domain.
     - bench tests ``twiddle_core_reset``, ``twiddle_core_sweep``, ``twiddle_core_running``, ``twiddle_host_reset`` and ``twiddle_holding`` with the table-write probe, both drops; each fails on the RTL before the mend (``runs/fft-reset-mend.md``)
   * - F2
     - The table write strobe was the XOR of two toggles gated by ``run_core``, all cleared asynchronously by ``rst_n``. A reset that met a ``clk`` edge could start a write or move its address.
     - high
     - The strobe is a register, its address select a copy without reset, and ``run``'s synchronizer has no reset.
     - ``make reset-skew`` (gate-level simulation with every flop's reset late by its own delay): writes at a moving address or with a late enable on the RTL before the mend, none after it (``runs/fft-reset-skew.md``)
   * - F3
     - ``rst_n`` cleared the Gray-coded frame count in one step while ``hclk_div2`` sampled it (128 could read as 255), and after ``hrst_n`` the host port took ``STATUS`` reads while the divided domain was still in reset (eight reads of 0, then the count).
     - medium
     - The count is kept under the host reset with the frame end synchronized into it, and ``h_ready`` rises only after the divided domain has left reset.
     - ``make reset-skew`` (frame count cases) and the bench test ``frames_host_reset``, both drops
