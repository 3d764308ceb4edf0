sambalpuri-eco user guide
=========================

sambalpuri-eco takes the final database of a routed IHP SG13G2 block, clears its hold, slew and capacitance violations in every mode and corner, and recovers most of the setup loss at the slow corner. It edits the start database in rounds, and each round is legalized, rerouted, extracted and timed again before it counts. These notes take a block owner through a first run on a made-up block, ``sensor_hub``, with one clock (``clk``), one single-port SRAM (``RM_IHPSG13_1P_1024x32_c2_bm_bist``), two modes (``func`` and ``scan``) and the three corners of the kit. The rules behind each step are in the specification. The figures quoted come from the FFT test block, reduced (7,450 placed cells) and full size (34,334), and where named from the LDPC decoder's reduced size, on a machine shared with other runs.

Installing
----------

The tool needs Python 3.11 and no package outside the standard library. The machine provides ``openroad``, ``sta``, ``yosys``, ``verilator`` and ``signoff``, OpenROAD-flow-scripts in ``$FLOW_HOME`` and the kit in ``$PDK_ROOT/ihp-sg13g2``. We install the checkout into a virtual environment of its own, so that a copy installed elsewhere on a shared machine is left as it is:

.. code-block:: sh

   python3 -m venv build/venv
   build/venv/bin/python -m pip install -e ".[test]"
   export PATH=$PWD/build/venv/bin:$PATH
   sambalpuri-eco --version

The make targets of the project's blocks call ``sambalpuri-eco`` from the ``PATH``, so the environment's ``bin`` folder must be on it, and ``PYTHONPATH`` then decides which checkout's package it runs (see Make targets). ``.[test]`` adds pytest for the unit tests.

Inputs and outputs
------------------

We give the tool the block as the flow left it. It runs ``openroad`` from the ``PATH`` for every step that touches the layout.

.. list-table::
   :header-rows: 1

   * - input
     - key
     - what it must be
   * - routed database
     - ``design.odb``
     - the flow's final database (``6_final.odb``), detail routed, with its GCell grid
   * - netlist
     - ``design.netlist``
     - Verilog written from that database with every cell in it (see below)
   * - Liberty, one set per corner
     - ``[[corner]] liberty``
     - every standard-cell and macro file of that corner, with a cell for every master that has signal pins
   * - SDC, one set per mode
     - ``[[mode]] sdc``
     - the block's own constraint files, read unchanged
   * - extraction rules
     - ``extraction.rules``
     - the kit's ``IHP_rcx_patterns.rules``
   * - technology LEF
     - ``extraction.tech_lef``
     - source of the via resistances for extraction
   * - metal fill rules
     - ``design.metal_fill_rules``
     - the platform's ``fill.json``, so that a start with metal fill keeps it
   * - SPEF (optional)
     - ``[[corner]] spef``
     - only compared with the tool's own extraction, never timed

The flow's ``6_final.v`` cannot serve as the netlist when the flow placed antenna diodes, because the flow writes it without physical-only cells and the diodes go with them. The check then stops with ``instance ANTENNA_1 of the database is not in the netlist``. We write the netlist from the database instead:

.. code-block:: sh

   printf 'read_db %s\nwrite_verilog %s\n' 6_final.odb start.v | openroad -no_init -no_splash -exit /dev/stdin

The flow's own ``6_final.spef`` should not be given as a corner's SPEF. It comes from another rules file and recipe, and on the reduced FFT block 1,375 of its nets were over the 2% tolerance (the first by 10.7%). The slow-corner SPEF that signoff wrote for the same block passed the comparison.

``fix`` writes these files into its output folder:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``design.odb``, ``design.v``, ``design.def``
     - the edited block of the best round
   * - ``spef/CORNER.spef``
     - that round's extraction, one file per corner
   * - ``changes.jsonl``
     - the change list, cut back to the best round
   * - ``report.md``, ``report.json``
     - scenarios, bars, rounds and every violation left with its reason
   * - ``rounds.json``
     - the round log
   * - ``run.log``
     - the progress lines, with times
   * - ``rounds/N/``
     - each round's database, netlist, DEF, SPEF, change list, apply log, router and antenna reports (a rejected round's database, netlist, DEF and SPEF are deleted)
   * - ``rounds/N/trials.jsonl``
     - every what-if trial of the round's planning and every hold path left without a plan, one JSON object a line (see Reading the report)
   * - ``rounds/N/hold_margins.json``
     - each endpoint's hold margin in ns, the most hold slack that a reroute has taken from it so far (at most 0.1), which later rounds add to its hold target; a macro input pin is planned with at least ``limits.macro_pin_hold_margin_ps`` whatever the file holds

Run configuration
-----------------

The configuration is a TOML file. Relative paths count from the file's folder, ``$NAME`` and ``${NAME}`` expand environment variables, and an unknown key stops the run. The file below, ``eco/sensor_hub.toml``, is enough for a first run.

.. code-block:: toml

   [design]
   odb = "../flow/results/ihp-sg13g2/sensor_hub/base/6_final.odb"
   netlist = "start.v"
   top = "sensor_hub"
   metal_fill_rules = "$FLOW_HOME/platforms/ihp-sg13g2/fill.json"

   [[corner]]
   name = "slow"
   role = "slow"
   rc = "max"
   liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
              "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"]

   [[corner]]
   name = "typ"
   role = "typical"
   rc = "nom"
   liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
              "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib"]

   [[corner]]
   name = "fast"
   role = "fast"
   rc = "min"
   liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
              "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib"]

   [[mode]]
   name = "func"
   sdc = ["../constraints/sensor_hub_func.sdc"]
   env = { HUB_PERIOD_NS = "10.0" }

   [[mode]]
   name = "scan"
   sdc = ["../constraints/sensor_hub_scan.sdc"]
   env = { HUB_PERIOD_NS = "20.0" }

   [extraction]
   rules = "$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
   tech_lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"

   [cells]
   dont_use = ["sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2"]

   [limits]
   max_rounds = 3
   time_limit_min = 60

   [run]
   threads = 4

   [output]
   dir = "run1"

Notes on the example:

* The standard-cell Liberty is the flow platform's copy, which the flow built the block with and signoff reads. The kit's ``libs.ref`` holds a later revision with other pin capacitances and footprint names. The SRAM Liberty, the rules file and the technology LEF are the kit's (the rules file and the via resistances of the LEF are the same in both places).
* The SRAM's fast corner is characterized at -55 C and the standard cells' at -40 C. The FFT block pairs them the same way.
* ``dont_use`` repeats the platform's ``DONT_USE_CELLS``, since the tool does not read the flow's settings. The Liberty marks the first three as ``dont_use`` itself, but ``sg13g2_dfrbp_2`` shares a footprint with ``sg13g2_dfrbp_1`` and would otherwise be a legal upsize.
* ``env`` values reach the SDC both as environment variables and as Tcl globals, so ``$::env(HUB_PERIOD_NS)`` and ``$HUB_PERIOD_NS`` both work. The SDC is read with its own folder as the working folder.

.. list-table::
   :header-rows: 1

   * - key
     - default
     - meaning
   * - ``design.odb``
     - required
     - the routed database
   * - ``design.netlist``
     - required
     - Verilog written from that database
   * - ``design.top``
     - required
     - top module, which must be the database's
   * - ``design.metal_fill_rules``
     - none
     - fill rules for ``density_fill`` after each apply. Without them a start with metal fill gives a result without any.
   * - ``[[corner]] name``
     - required
     - corner name, unique
   * - ``[[corner]] role``
     - required
     - ``slow``, ``typical`` or ``fast``, with at least one ``slow`` and one ``fast`` corner
   * - ``[[corner]] rc``
     - ``max``, ``nom``, ``min`` by role
     - which ``cap_scale`` entry scales this corner's extraction
   * - ``[[corner]] liberty``
     - required
     - list of Liberty files
   * - ``[[corner]] spef``
     - none
     - a SPEF to compare with the tool's extraction
   * - ``[[mode]] name``
     - required
     - mode name, unique
   * - ``[[mode]] sdc``
     - required
     - list of SDC files
   * - ``[[mode]] env``
     - empty
     - variables that the SDC reads
   * - ``extraction.rules``
     - required
     - extraction rules file
   * - ``extraction.tech_lef``
     - the ``$FLOW_HOME`` platform's ``sg13g2_tech.lef``
     - technology LEF for the via resistances, required when ``FLOW_HOME`` is not set
   * - ``extraction.cap_scale``
     - ``{ max = 1.12, nom = 1.0, min = 0.88 }``
     - capacitance scale per rc (resistance is not scaled)
   * - ``extraction.spef_tolerance_pct``
     - 2
     - largest difference of a net's total capacitance against a given SPEF (and more than 0.5 fF)
   * - ``dont_touch.cells``, ``dont_touch.nets``
     - empty
     - instance and net patterns never edited, added to those marked in the database
   * - ``cells.buffers``
     - ``sg13g2_buf_1`` to ``sg13g2_buf_16``
     - buffers the tool may insert
   * - ``cells.delays``
     - ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``
     - delay cells the tool may insert
   * - ``cells.dont_use``
     - empty
     - masters never chosen (patterns)
   * - ``limits.area_growth_pct``
     - 3.0
     - largest standard-cell area growth over the start
   * - ``limits.hold_guard_ps``
     - 10
     - guard band on every hold target
   * - ``limits.setup_guard_ps``
     - 5
     - guard band on every setup target
   * - ``limits.macro_pin_hold_margin_ps``
     - 56
     - hold margin over the guard band at every macro input pin, from the first round on. The specification derives it from the losses that the three test blocks' rounds saw at their SRAM pins (Budgets); a block whose own reroutes move its macro pins further needs more
   * - ``limits.clock_slew_ps``
     - 150
     - slew at a register clock pin at the typical corner (the slow corner without one) that a move on the clock tree may leave, signoff's limit. A pin already over it may keep its slew but not grow it
   * - ``limits.search_radius_um``, ``limits.search_limit_um``
     - 20, 60
     - site search radius and its hard limit
   * - ``limits.max_rounds``
     - 3
     - rounds, rejected ones included
   * - ``limits.time_limit_min``
     - 60
     - run time limit, of which each round's planning gets a quarter
   * - ``limits.tns_noise_ps``
     - 5
     - TNS change per mode that counts as no change
   * - ``port_skew.limit_ns``, ``port_skew.limit_pct``
     - 0.5, 3
     - how far a port register's clock may arrive from its clock's mean arrival, the larger of a time in ns and a share of the period in %
   * - ``port_skew.guard_ps``
     - 20
     - guard band that a useful-skew move keeps inside that limit
   * - ``port_skew.exclude``
     - empty
     - ports (patterns) that make no port register
   * - ``run.threads``
     - every core
     - cores for the router and the timers
   * - ``run.stop_at_bars``
     - false
     - stop as soon as every bar is met, with no closure rounds (see Setup closure)
   * - ``output.dir``
     - none
     - output folder, overridden by ``--out``

Patterns in ``dont_touch``, ``dont_use`` and ``port_skew.exclude`` are shell patterns, so ``[`` opens a character class. A name with escaped brackets, such as ``u_ch\[1\].u_fifo``, is matched by ``u_ch*u_fifo``, not by the name itself. Every name key takes a list of strings. The limits, the port-skew figures and ``spef_tolerance_pct`` must be numbers of at least 0, ``limits.max_rounds`` and ``run.threads`` whole ones (0 threads means every core), and the ``cap_scale`` entries numbers above 0. Anything else stops the run with an error that names the key.

Running from the shell
----------------------

Every command but ``make-changes`` takes ``--out DIR`` or uses ``output.dir``. The folder must be empty or absent, and it must not be the folder of the database or of the netlist. A relative ``--out`` counts from the working folder, a relative ``output.dir`` from the configuration's folder.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
     - writes
   * - ``sambalpuri-eco check CONFIG``
     - reads every input, extracts, and loads one timer per scenario
     - ``check.json`` (digest, counts, each scenario's summary), only when every check passes
   * - ``sambalpuri-eco analyze CONFIG``
     - as ``check``, then lists every violation
     - ``report.md``, ``report.json``, ``run.log``, ``work/`` (extraction and timer logs)
   * - ``sambalpuri-eco fix CONFIG``
     - the whole job
     - the outputs above
   * - ``sambalpuri-eco make-changes CONFIG --out FILE``
     - reads the database and writes a change list with the header alone, never over a file that exists
     - ``FILE``
   * - ``sambalpuri-eco apply CONFIG --changes FILE``
     - replays a change list on the configured database, then extracts and times the result
     - ``design.*``, ``spef/``, ``changes.jsonl``, ``report.*``, ``run.log``, ``work/``
   * - ``sambalpuri-eco calibrate CONFIG --signoff DIR``
     - compares the timers on the tool's extraction with the same timers on signoff's netlist and SPEF
     - ``calibration.json``, ``run.log``

A first run goes in this order:

.. code-block:: sh

   cd eco
   printf 'read_db %s\nwrite_verilog %s\n' ../flow/results/ihp-sg13g2/sensor_hub/base/6_final.odb start.v \
     | openroad -no_init -no_splash -exit /dev/stdin
   sambalpuri-eco check   sensor_hub.toml --out check
   sambalpuri-eco analyze sensor_hub.toml --out analyze
   sambalpuri-eco fix     sensor_hub.toml --out result

On the reduced FFT block ``check`` took 30 to 40 s and a ``fix`` round 4.5 to 8 minutes. At 34,000 cells a round took 17 to 26 minutes, so the default hour holds two rounds. The exit status is 0 on success, 2 on bad input (one line on standard error, output folder left empty) and 1 on an internal failure.

``calibrate`` needs a signoff run folder of the start, with ``layout/final.v`` and one SPEF per corner under ``parasitics/`` (found by corner name, or by ``slow``, ``typ`` and ``fast`` at the front of the file name). It writes the largest differences per scenario and the guard bands they call for, ``hold_guard_ps`` and ``setup_guard_ps``. They are not applied by themselves, so we copy them into ``[limits]`` when they are above the defaults.

Running as a flow stage
-----------------------

``mk/sambalpuri_eco.mk`` adds a target ``eco`` after the final stage of OpenROAD-flow-scripts and a target ``clean_eco``. We include it at the end of the design's ``config.mk``:

.. code-block:: make

   include /path/to/sambalpuri-eco/mk/sambalpuri_eco.mk

and run the stage with the flow's usual command line:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/config.mk WORK_HOME=$PWD/flow ECO_CONFIG=$PWD/eco/stage.toml eco

.. list-table::
   :header-rows: 1

   * - make variable
     - default
     - meaning
   * - ``ECO_CONFIG``
     - none (required)
     - the run configuration
   * - ``ECO_OUT``
     - ``eco`` in the results folder, as an absolute path
     - output folder, given to ``fix`` as ``--out``
   * - ``SAMBALPURI_ECO``
     - ``sambalpuri-eco``
     - the command to run

The target depends on ``finish``, so make first brings the flow up to date. The recipe stops with exit status 2 when ``ECO_CONFIG`` is not set or ``6_final.odb`` is missing. It then writes ``6_eco_input.v`` from ``6_final.odb`` into the results folder with the flow's own ``openroad``, since the flow's ``6_final.v`` leaves out the antenna diodes (see Inputs and outputs), and runs ``fix`` with ``ECO_ODB`` and ``ECO_NETLIST`` set to the absolute paths of these two files. The flow's own variables (``RESULTS_DIR``, ``FLOW_HOME`` and the rest) are exported as well, so the configuration can name its files through them:

.. code-block:: toml

   [design]
   odb = "$ECO_ODB"
   netlist = "$ECO_NETLIST"
   top = "sensor_hub"
   metal_fill_rules = "$FLOW_HOME/platforms/ihp-sg13g2/fill.json"

The outputs go to ``ECO_OUT``. A second run needs ``make ... clean_eco`` first, since the tool never writes into a folder that holds files. A path taken from any other flow variable must be absolute, because the configuration expands a relative path from its own folder, and with the flow's default ``WORK_HOME`` of ``.`` the ``RESULTS_DIR`` is relative.

A dry run (``make -n ... eco``) lists the flow's GDS merge (``do-gds-merged`` and a copy to ``6_final.gds``) ahead of the netlist and the tool, even on a flow that is up to date. The merge rule of the flow depends on a phony check, so every run of ``finish``, and therefore of ``eco``, merges the GDS again and rewrites ``6_final.gds``. The database that the tool reads, ``6_final.odb``, is left as it was.

The rest of ``stage.toml`` is as in the example above. We ran the stage on a copy of the reduced FFT flow, with block sources older than its results and ``max_rounds = 1``. The make took 7 minutes, of which the GDS merge took 6 s and ``fix`` the rest (one round of 150 edits). ``6_final.odb`` was left unchanged, and ``6_final.gds`` was written again by the merge.

For a block of this project, ``make flow-eco DESIGN=fft2 SIZE=ci`` runs the stage on the start of ``make start`` with the configuration of ``make eco-config``, and writes to ``build/eco/DESIGN-SIZE/result/`` as ``make result`` does. It gives the flow the file with a second ``-f`` rather than editing the frozen ``config.mk``, and runs ``clean_eco`` first. The stock flow decides by date whether a stage is out of date, and a fresh checkout dates the sources after a start that the input digest of ``make start`` still accepts. The target therefore marks the final stage's files as old (``make -o``), so the flow reruns no stage and leaves out the GDS merge, and ``6_final.gds`` stays as the start wrote it. ``make -n flow-eco`` lists only ``clean_eco``, the flow's table of stage times, the netlist and ``fix``. CI runs its fix this way. On the reduced block of the FFT's second drop, on a loaded machine, the target took 684 s, of which ``fix`` took 675 s (two rounds) and the rest went to the digest check, the flow's Makefile and the netlist. The GDS merge that it leaves out took 8 s in the same start.

``sambalpuri_eco/tcl/sambalpuri_eco.tcl`` defines ``sambalpuri_eco_fix CONFIG OUT`` for a hook script inside an OpenROAD session. It runs ``sambalpuri-eco fix CONFIG --out OUT`` (or the command in ``SAMBALPURI_ECO``), returns the path of ``OUT/design.odb``, and raises a Tcl error when the command fails (naming its exit status) or writes no database. It reads the database that ``CONFIG`` names, not the session's, so a hook must write the session's database there first. In the flow, ``POST_FINAL_REPORT_TCL`` is sourced after ``6_final.odb`` has been written, so a hook there can write the netlist with ``write_verilog`` and then call the procedure. The unit tests call the procedure from an ``openroad`` session as a hook script would, with a stand-in command and with the tool on a bad configuration, but not inside a flow run.

Reading the report
------------------

``report.md`` opens with the status at which the run stopped and the round whose outputs were written, followed by the hold guard band and macro-pin margin that planning used. The status is one of:

.. list-table::
   :header-rows: 1

   * - status
     - the run stopped because
   * - ``nothing_left``
     - every bar was met and no setup endpoint fails at a slow corner, or the planner found no edit to make (setup violations can then remain). With ``run.stop_at_bars = true`` the run stops as soon as every bar is met
   * - ``rejected_twice``
     - two rounds in a row were rejected
   * - ``round_limit``
     - ``limits.max_rounds`` rounds were run
   * - ``time_limit``
     - the next round would pass ``limits.time_limit_min`` at the slowest round's pace
   * - ``failed``
     - a round failed. The best round so far is written and the run exits with status 1.

Four sections follow:

* Scenarios: start and final WNS and TNS (ns), hold WNS, and the counts of hold, slew, capacitance and fanout violations per mode and corner.
* Bars: the figures against the specification's bars. WNS is counted clamped at zero, so a scenario with positive slack shows 0.0. The hold bar leaves out violations reported ``unfixable_hold``, and so does the ranking of rounds, which therefore stops a run whose only hold violations left are unfixable.
* Rounds: edits, worst WNS, TNS sum over the scenarios, hold and electrical counts, area, router and antenna violations, time, and the decision with its ground.
* Violations left: a count per reason, then the setup endpoints left at the slow corners by group, then one row per violation with its figures and reason. The group table has one row per group of endpoints and slow scenario, with the count, the worst slack, the worst bound and how many are out of reach, and it is left out when no setup endpoint fails. A group is the capture instance's name without its bus indices, so a register named by synthesis keeps its suffix (``u_app.read_data$_DFF_PN0_``). A setup row's figures give its slack and its bound, with the term that limits the capture clock's delay in parentheses (``skew_cell``, for example). When nothing is left, the section holds ``None.``

``report.json`` holds the same data (``scenarios``, ``start``, ``bars``, ``rounds``, ``counts``, ``reasons``, ``violations``, ``area``, ``notes``, and ``planning`` with ``hold_guard_ps`` and ``macro_pin_hold_margin_ps``). ``analyze`` and ``apply`` write the same report without reasons, apart from antenna violations on dont-touch nets, and ``analyze`` without bars.

.. list-table::
   :header-rows: 1

   * - reason
     - meaning
     - what we can do
   * - ``unfixable_hold``
     - no spread of delay along the failing path keeps setup. The figures give the needed delay per corner, the best chain's slow delay and the best setup slack per mode.
     - fix the path in the RTL or the constraints
   * - ``no_room``
     - no free or fill site within ``search_limit_um``
     - raise the limit, or free rows near the pin
   * - ``dont_touch``
     - every candidate touches a dont-touch, macro, clock-tree or SDC-named object. This includes a buffer in front of an output port that would move a dont-touch cell's pin, and the removal of a buffer that feeds a dont-touch cell. An ``antenna`` violation with this reason is on a dont-touch net, where apply removed the diodes of antenna repair
     - review the dont-touch list and the SDC exceptions; repair an antenna violation on a dont-touch net by hand
   * - ``port_buffer``
     - the only candidate left was the removal of a buffer between a port and its logic, which signoff's electrical check wants kept
     - recover the path in the flow
   * - ``area_budget``
     - the area budget is spent
     - raise ``area_growth_pct`` if the block allows it
   * - ``setup_trade``
     - every candidate costs another mode's TNS or a scenario's WNS
     - leave it, or accept a setup loss elsewhere by hand
   * - ``port_skew``
     - a useful-skew move for this setup endpoint would take a port register past the port-skew limit, and no other move was kept (this reason goes before the others)
     - check ``port_skew.exclude`` (see Port skew), or recover the path in the flow
   * - ``clock_slew``
     - a move on the clock tree for this violation would leave a register clock pin over ``limits.clock_slew_ps``, also with a larger buffer, a buffer behind the delay cell or the group split in two, and no other move was kept
     - recover the path in the flow; raise the limit only where signoff's is higher
   * - ``round_limit``
     - the run stopped before the violation was planned (also after two rejected rounds or a failed round)
     - run again with more rounds or time
   * - ``regressed``
     - its edits were in a rejected round
     - look at that round's log in ``rounds/N/``
   * - ``no_candidate``
     - no move of the tool applies (a path inside a macro, a tie net whose only loads are ports or one load). A planner ground outside this table is kept in the figures as ``planner_reason``.
     - fix it in the flow
   * - ``out_of_reach``
     - a setup endpoint whose bound is negative: even with every cell of its worst path at its fastest size, every wire at its shortest and the most clock delay that its register can take, the path misses
     - move the period, or change the RTL or the floorplan around the path

The reasons that the planner gives come from the last round that was planned. Its ``rounds/N/trials.jsonl`` shows how each one was reached, with one line per what-if trial: ``target`` (the violation served, ``KIND:MODE:CORNER:PIN``), ``why`` (the move, as in the change list's ``reason``), ``cells`` (the masters placed, or the op), ``kept``, ``reason`` (the ground of a refusal), ``gain_ps`` (the planned gain, one entry per edit) and ``change``, the change of WNS, TNS, hold WNS and hold TNS in ns for each scenario. A hold path or chain that got no trial has a line without ``change``, with its proof figures where it is ``unfixable_hold``. To see why a violation was left we search the file for its pin, whose backslashes JSON writes doubled, and read the refused trials:

.. code-block:: sh

   grep -F 'u_message.read_data\\[4\\]$_DFF_PN0_/D' result/rounds/1/trials.jsonl

Among the setup moves ahead of closure, a candidate that is blocked before any trial, by a dont-touch, macro, clock-tree or SDC-named object for example, leaves no line. A reason such as ``dont_touch`` can therefore stand with no refused trial for its pin, and even beside a kept one. Closure's moves and skew across stages write a line for such a refusal as well, under the move's name. For a move refused as ``setup_trade``, ``change`` shows which scenario lost. A hold chain on the endpoint's own net that is refused as ``no_candidate`` lowered the hold total, and the endpoint is planned again later in the same round with the missing delay added, so a longer chain for the same target follows it (at an SRAM pin, a delay cell ahead of the same buffer). A useful-skew cell refused as ``port_skew`` can show a TNS gain, since the rule stopped it and not the timing. A move refused as ``clock_slew`` carries ``clock_slew``, with the worst pin, its scenario, its slew after the move and before it, and the limit, in ns. Endpoints on one path share their candidates, and each candidate is tried once, under the endpoint that it was built for, so an endpoint without lines of its own shares a path with one that has them.

Setup closure
~~~~~~~~~~~~~

Once every bar is met, the run goes on with closure rounds while a setup endpoint fails at a slow corner, the area limit holds and the round limit is not reached. Closure rounds try moves that the earlier rounds do not: a cell of a failing path placed again nearer its neighbours, several cells of one path upsized together, a clone of a driver with many loads or a repeater on a long net, and skew across two stages with the hold chains that it needs. A closure round is kept only when it lowers the slow TNS summed over the modes (or, within the noise floor, the count of failing slow endpoints), so it can never trade a bar for setup. After a rejected round, the edits near the paths that it made worse are left out of later rounds (``rounds/N/excluded.json``). The list can be empty, and ``run.log`` says after the decision how many of the round's edits were left out (``0 of the round's edits left out of later plans`` after a round whose single move ranked no better). We set ``run.stop_at_bars = true`` (``make eco-config ECO_STOP_AT_BARS=1`` for the project's blocks) when the block is handed over at the bars and the hour matters more than the last endpoints.

Every setup endpoint left at a slow corner has a bound in ``report.json`` (``bound``, in ns): the least arrival of its worst path (``launch_clock``, ``launch``, ``cells``, ``wires``), its present ``required`` time, the most clock delay that its capture register could still take (``capture_delay``, with the term that limits it in ``limit``) and the ``slack`` that these leave. A negative bound slack means that no move of the tool can close the endpoint, and the reason is ``out_of_reach``. A bound that is not negative keeps the reason that stopped the moves, and there a longer run, more area or fewer dont-touch objects can help. The bound is an estimate from the Liberty tables and the planner's wire model, not a timing run, so an endpoint a few picoseconds either side of zero deserves a look at its path.

For the project's blocks, runs name their round limit, and a release run sets its time limit high enough that the round limit stops it. The report's status says which limit stopped the run.

The decoder's reduced start meets setup at its 6.0 ns period (func slow WNS +0.134 ns in the judge), so its ``fix`` stops with ``nothing_left`` after the hold round, and the report lists no setup endpoint. CI's block, the reduced size of the FFT's second drop at 6.6 ns, misses setup, and its third round is a closure round.

The status, bars and reasons of the project's runs are in the Status section of the README, and the runs themselves are recorded in ``runs/``.

Port skew
---------

Signoff's ``clocks`` check holds every port register near its clock's mean arrival in each mode and corner. A port register is a flip-flop joined to a port by logic alone, from an input port to one of its data inputs or from its output to an output port. The tool keeps the same rule with the figures of ``[port_skew]``. Their defaults, 0.5 ns or 3% of the period, whichever is larger, are signoff's for a block with macros. A block without macros is held by signoff to 0.3 ns or 2%, and its configuration should say so.

Useful skew moves clock pins, so each skew cell is checked against the rule before it is kept. The timers give the new arrivals of the delayed registers, the clock's mean moves by their share of its flip-flops, and every port register of that clock must stay within the limit less ``guard_ps``. A register that was already further out at the start may keep its distance but not grow it. Where most registers are port registers, as in the FFT, whose datapath enables come from the ``in_valid`` port, this leaves useful skew little room.

Port registers that arrive well before the mean at the start shut useful skew out of their clock altogether, because every skew cell makes the mean later. Before its setup moves, each round therefore tries a port balance. The planner finds the highest clock net that feeds every such early register and no other port register, and puts a chain of delay cells in front of that net's driver, long enough to bring the early registers inside the limit and short enough not to carry them past the mean. The chain is kept only if no slow-corner TNS or WNS gets worse, no slew or capacitance violation appears and the port-skew rule holds. The hold that it costs at the delayed registers is left to the hold phase of the same round. It shows in the change list as ``insert_buffer`` edits with reason ``port_balance``. On the FFT it delays the host registers, which sit on the early side of the host clock in test mode.

The tool finds port registers in the netlist alone, without clock pins, asynchronous set and reset pins and clock ports. Signoff counts a register behind an input port only through a timed path, so an input that the SDC cuts with a false path or ``set_max_delay`` (an asynchronous input behind a synchronizer, for example) makes port registers for the tool that signoff does not hold to the rule. We list such ports under ``port_skew.exclude``, together with any other port whose paths should make no port register, such as an asynchronous reset that also reaches data inputs through logic. Otherwise their registers hold back useful skew for nothing.

Change lists
------------

``changes.jsonl`` holds one JSON object a line. The first line is the header, which names the top and the digest of the start database:

.. code-block:: text

   {"format": "sambalpuri-eco-changes", "version": 1, "top": "sensor_hub", "digest": "sha256:..."}

Every other line is one edit in the order applied, with ``op``, ``round``, ``target`` (the violation it serves, ``KIND:MODE:CORNER:PIN``), ``reason``, ``gain_ps`` and ``pre``, and the fields of its op. Sites are ``[x, y, orient]`` in database units.

.. list-table::
   :header-rows: 1

   * - op
     - fields
     - ``reason`` values that the tool writes
   * - ``insert_buffer``
     - ``net``, ``loads``, ``master``, ``instance``, ``new_net``, ``site``
     - ``hold_delay``, ``useful skew``, ``port_balance`` (target ``port_skew:MODE:CORNER:PIN``), ``split_loads``, ``isolate_loads``, ``macro_pin_buffer``, and in closure rounds ``repeater`` and ``skew across stages``
   * - ``remove_buffer``
     - ``instance``
     - ``remove_buffer``
   * - ``resize``
     - ``instance``, ``master``
     - ``upsize``, ``resize_driver``, and in closure rounds ``path_sizing``
   * - ``clone``
     - ``instance``, ``new_instance``, ``new_net``, ``loads``, ``site``
     - ``split_tie``, and in closure rounds ``driver_clone``
   * - ``move``
     - ``instance``, ``site``
     - ``move``, in closure rounds only
   * - ``swap_pins``
     - ``instance``, ``pins``
     - none (the planner makes no pin swap, but a hand-edited list can)
   * - ``diode``
     - ``instance``, ``master``, ``net``, ``pin``, ``site``
     - ``antenna`` (target ``antenna:::NET``)

The ``reason`` of an edit names the move and is not one of the report's reason codes.

A list replays on the database whose digest it carries:

.. code-block:: sh

   sambalpuri-eco apply sensor_hub.toml --changes result/changes.jsonl --out replay

``apply`` checks the digest and every precondition before it changes anything, so a list for another database stops with one error line and an empty folder. It then legalizes, reroutes, repairs antennas and refills as ``fix`` does. Diodes that antenna repair adds during the replay are appended to the ``changes.jsonl`` that ``apply`` writes. A hand-edited list is checked the same way, and a fault names its line (the header being line 1).

Baseline and judgement
----------------------

We judge every result against two others: the start (the flow's ``6_final.odb``) and the baseline, which is ``apply`` with an empty change list. The baseline goes through the same legalization, reroute and refill with no edit, so it shows what apply alone does to the checks.

.. code-block:: sh

   sambalpuri-eco make-changes sensor_hub.toml --out empty.jsonl
   sambalpuri-eco apply sensor_hub.toml --changes empty.jsonl --out baseline

The tool's own report is not the verdict. Each of start, baseline and result is judged in a fresh process by signoff and by the OpenSTA script ``judge/judge.py``, which times signoff's own netlist (``layout/final.v``) and SPEF (``parasitics/*.spef``) with one ``sta`` process per mode and corner. For the project's own blocks ``make judge`` runs both (see The project's blocks), and for the reduced FFT block's result it comes to:

.. code-block:: sh

   signoff run signoff/fft-ci.toml -D variant=result \
     --only slack,electrical,clocks,parasitics,corners,sdc,constrained,exceptions,placement,macros,grid,routing,antenna,equiv,structure,crossings,frozen,size
   python3 judge/judge.py --signoff-dir build/signoff/fft-ci-result --config judge/fft.toml \
     --var FFT_PERIOD_NS=7.6 --out build/judge/fft-ci-result

Both tools need the block's period. The judge's configuration leaves it empty for ``--var`` to give. Each signoff configuration of a project block sets ``[vars] period`` to the period that its start was built at, the description's ``flow.period_file`` (7.6 ns for the reduced FFT, ``FFT_PERIOD_NS`` in ``blocks/fft/flow/ci.mk``), so a run by hand times the block as ``make judge`` does. ``-D period`` overrides it for a study at another period. ``tests/test_signoff_period.py`` fails when a configuration's period differs from ``scripts/block.py --size SIZE DESIGN period``, so a new flow period needs a new ``[vars] period`` in the same commit.

The design files give every clock the same period as ``target_ns``, and signoff's ``sdc`` check fails (item ``target/PORT``) when no mode's SDC clocks the port at that period or faster. A run at a longer period than the start's therefore fails ``sdc`` instead of passing ``slack`` on a slower clock. Their ``period_ns`` stays at 10 ns, because signoff takes it as the bench's clock and not as the period being signed off. It adds the first clock's ``period_ns`` as ``+period_ns`` to every run of the bench, coverage, mutants and gatesim, and its ``bench`` check wants some run to toggle each clock at its ``period_ns`` within 1%. The FFT bench runs ``hclk`` at ``+hclk_ratio`` times the ``clk`` period, so both clocks would have to move together. The bench and gate-level results on record were taken at 10 ns, and a new value would need them run again. Power is the one check that needs the signed-off period in simulation. The ``[power]`` workload of each configuration names ``+period_ns=$period`` itself, and since a bench reads the first matching plusarg, that value wins over the design file's.

The ``--only`` list is the set of checks that the judgement uses. Without it signoff runs every check of a block, which adds lock, design, bench, coverage, mutants, gatesim, rtl, power, ir, drc, lvs, rebuilt, levels, goals, faults and record. LVS fails as installed (see the Known issues section of the README), and DRC on the full-size block takes most of an hour, so we run DRC on its own (``--only drc`` with an ``--out`` of its own, since each run empties its folder first).

Our block's signoff configuration sets ``HUB_PERIOD_NS`` in each mode's ``vars``, so it needs no ``-D period``, and the steps are:

.. code-block:: sh

   signoff run signoff/sensor_hub.toml -D variant=result --only CHECKS
   python3 judge/judge.py --signoff-dir build/signoff/sensor_hub-result --config judge/sensor_hub.toml \
     --out build/judge/sensor_hub-result

with CHECKS the list above. The signoff configuration (named ``sensor_hub-$variant``) gives the database of each variant: the flow's ``6_final.odb``, ``baseline/design.odb`` and ``result/design.odb``, as ``signoff/variants/`` does for the FFT block. ``signoff help block`` describes the rest of it. The judge's configuration follows ``judge/fft.toml``: ``top``, ``netlist`` (inside the signoff folder), ``macros`` (a pattern of macro masters), ``[vars]``, one ``[[mode]]`` with ``sdc`` per mode and one ``[[corner]]`` with ``spef``, ``liberty`` and ``macro_liberty`` (``{macro}`` stands for the master) per corner. Its relative paths count from the sambalpuri-eco checkout, not from the working folder, so a block outside it needs absolute paths or ``$PDK_ROOT`` and ``$FLOW_HOME``. A variable that differs between modes, such as ``HUB_PERIOD_NS``, goes in each mode's ``vars``, since ``--var`` sets it for every mode. ``judge.json`` and ``judge.md`` give WNS, TNS, hold and electrical counts per mode and corner, and the command exits 1 unless every run completed. A run fails, for example, with ``JUDGE ERROR: 1 nets are partly annotated, first at driver clk`` when signoff's SPEF covers only part of a net, as it does for a net that the router left open. ``make bars`` then stops with ``the judge did not complete every run`` and exit status 2, and signoff's ``routing`` check names the open net.

The bars are the specification's: no hold violation left apart from ``unfixable_hold``, no slew or capacitance violation, 80% of the slow-corner TNS recovered in every mode, no scenario's WNS worse than the start, at most 3% more standard-cell area, and every other signoff check no worse than the baseline.

Dont-touch objects are checked on the layouts, since a change list names only some of the objects that an edit changes. The check reads the ``[dont_touch]`` patterns of the run configuration and the marks of the start database, and compares each dont-touch object of the start with the object of the same name in the result:

.. code-block:: sh

   python3 scripts/dont_touch_check.py sensor_hub.toml 6_final.odb result/design.odb

For the project's own blocks ``make dont-touch SIZE=full VARIANT=result`` runs the same. The rules are these:

* A dont-touch cell keeps its master, origin, orientation, placement status and the start database's mark, and its output pins stay on their nets.
* An input pin of a dont-touch cell stays on its net or moves to a net driven only by cells that are new in the result, since a new cell may drive a dont-touch cell's input.
* The net that a dont-touch cell drives may gain or lose loads unless that net is dont-touch itself. A new cell with the dont-touch cell's input pins on the same nets (for a tie cell, of the same master) that drives one of those loads is a clone and fails.
* A dont-touch net keeps its terminals (instance pins and ports), its driver and the start database's mark.

Wires and power pins are not compared. Apply reroutes every net with a pin near a new cell, dont-touch nets included, and the check counts the dont-touch nets whose wire length changed without failing them. It prints one line per change and a count line for cells and for nets. The exit status is 1 on a change and 2 when the check cannot run: an unreadable file, a pattern that matches nothing in the start, or no dont-touch object in the configuration or the database. It cannot say which edit made a change. ``scripts/dont_touch_edits.py CONFIG CHANGES`` lists the edits of a change list that name a dont-touch object, and that is where we look for the edit at fault.

The project's blocks
--------------------

The project carries three test designs, each in its own folder of ``blocks/``: the FFT (``fft``), the FFT's second netlist drop (``fft2``), which keeps the first drop's flow and constraints and replaces the modules it changed, and the LDPC decoder (``ldpc``). Each comes in a full size (``full``) and a reduced one for CI (``ci``). The FFT and the decoder are described in the FFT engine test block and LDPC decoder test block notes. They are built, run and judged by make targets in the sambalpuri-eco checkout.

Adding a block
~~~~~~~~~~~~~~

A block named DESIGN needs these files:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``blocks/DESIGN/rtl/*.v``
     - the RTL
   * - ``blocks/DESIGN/sdc/*.sdc``
     - one SDC per mode, read unchanged by the tool, signoff and the judge. The flow's ``SDC_FILE`` is one of them or a file that sources one (the decoder's ``ldpc_flow.sdc`` leaves ``bist_en`` free, so that the stock repair also sees the memory-test paths).
   * - ``blocks/DESIGN/flow/config.mk``
     - the flow configuration for OpenROAD-flow-scripts, which takes the size from a make variable and includes the size's own file
   * - ``blocks/DESIGN/flow/SIZE.mk``
     - the settings of one size, with exactly one setting of the period (``LDPC_PERIOD_NS ?= 6.0``)
   * - ``blocks/DESIGN/block.toml``
     - the block description (below)
   * - ``blocks/DESIGN/frozen.sha256``
     - the manifest of the frozen start (see Freezing the start)
   * - ``blocks/DESIGN/design-SIZE.json``, ``signoff/DESIGN-SIZE.toml``, ``signoff/DESIGN-SIZE.limits.toml``
     - signoff's design file, configuration and limits of one size. The configuration's ``[vars] period`` and every clock's ``target_ns`` in the design file are the size's flow period, and no other signoff file sets the period.
   * - ``signoff/variants/DESIGN-SIZE-VARIANT.toml``
     - the database that signoff judges for ``start``, ``baseline`` and ``result``
   * - ``signoff/DESIGN-SIZE-decks.toml``
     - the DRC decks, only for a size whose DRC is run. Where it exists, ``make bars`` counts DRC as a bar.
   * - ``judge/DESIGN.toml``
     - the OpenSTA judge's modes and corners, one table for every size
   * - ``blocks/DESIGN/tb/run_bench.sh``
     - the reduced bench, run by ``make bench``

The description, ``blocks/DESIGN/block.toml``, holds design facts and nothing else. Its paths count from its own folder.

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``top``
     - the top module
   * - ``sizes``
     - the sizes that the targets accept, such as ``["full", "ci"]``
   * - ``manifest``
     - the manifest file
   * - ``frozen``
     - other files frozen with the start, such as the description itself (optional)
   * - ``flow.config``
     - the flow configuration
   * - ``flow.size_variable``, ``flow.period_variable``
     - the make variables that set the size and the period
   * - ``flow.period_file``
     - the file that sets the period, with ``{size}`` for the size
   * - ``flow.nickname``
     - the flow's ``DESIGN_NICKNAME``, with ``{size}``
   * - ``flow.inputs``
     - patterns of the files whose content decides a flow rerun
   * - ``flow.macro_halo_um``
     - the macro halo, for ``make row-fill``
   * - ``[[mode]] name``, ``sdc``, ``env``
     - one entry per mode with its SDC files and the variables that they read. ``{period}`` stands for the size's period.
   * - ``dont_touch.cells``, ``dont_touch.nets``
     - dont-touch patterns, as in the run configuration
   * - ``port_skew.exclude``
     - ports that make no port register (see Port skew)
   * - ``crossings.mode``, ``crossings.pairs``
     - the mode whose SDC bounds the clock crossings, and the crossings as ``FROM:TO`` (empty for a block with one clock)

Every key but ``frozen`` is required. A missing, malformed or unknown key stops every target with an error that names the file and the key. Margins, guard bands and limits are never put in a description, and ``[limits]`` there stops with ``unknown key limits``. Every block runs with the tool's shared defaults, and a run that needs another value sets it in its own run configuration, where its record shows it (see Run records). ``scripts/block.py DESIGN KEY`` prints one entry of the description (with ``--size SIZE`` for ``period``, ``nickname``, ``flow_dir`` and ``results``).

Dont-touch patterns are matched against the database's names, whose brackets are escaped (see Run configuration). The decoder's net ``u_reset.stages[0]`` is ``u_reset.stages\[0\]`` there, which ``u_reset.stages*0*`` matches and ``u_reset.stages?0?`` does not. The tool accepts a pattern that matches nothing, but the layout dont-touch check stops on it, so we check new patterns on the start alone once ``make eco-config`` has run:

.. code-block:: sh

   python3 scripts/dont_touch_check.py build/eco/DESIGN-SIZE/eco.toml START START

with START the start's ``6_final.odb`` (``scripts/block.py --size SIZE DESIGN results`` prints its folder).

Two rules of the flow and of signoff caught the decoder's first reduced run:

* A macro and both of its halos must fit in the core, even when ``MACRO_PLACEMENT_TCL`` places the macro. The macro placer runs after the script and stops with ``MPL-0006 Found macro that does not fit in the core`` otherwise.
* Every exception of a mode's SDC, ``set_case_analysis`` included, needs a reason in a comment of three words or more right above or after it. Signoff's ``exceptions`` check fails without one.

Freezing the start
~~~~~~~~~~~~~~~~~~

Once a start has been built and accepted, we freeze the files that made it and commit the manifest with the start's run record:

.. code-block:: sh

   make manifest DESIGN=ldpc
   make check-manifest

``make manifest`` writes ``blocks/DESIGN/frozen.sha256`` with the SHA-256 of every file that ``flow.inputs`` and ``frozen`` give. ``make check-manifest`` takes every folder of ``blocks/`` as a design. It fails when a design has no description or no manifest, or when a manifest does not list exactly those files with their present content. CI runs it first, so a change to a frozen file needs a new manifest in the same commit. A change to a flow input also builds a new start at every size of the design, because the inputs of one size take in the settings of all sizes (``flow/*`` holds both ``ci.mk`` and ``full.mk``).

A start is rebuilt only when the content of its inputs changes. The FFT's input digest is the one that its starts were stamped with before the design names, so a build folder from that time keeps its starts when ``build/flow/full`` and ``build/flow/ci`` are moved to ``build/flow/fft-full`` and ``build/flow/fft-ci``.

Make targets
~~~~~~~~~~~~

Every target takes the design as ``DESIGN`` (default ``fft``) and the size as ``SIZE`` (default ``full``). ``BLOCK`` is the older name of ``SIZE`` and still works. A whole run of the decoder's reduced size goes like this:

.. code-block:: sh

   export NUM_CORES=4 PYTHONPATH=$PWD
   make check-manifest
   make start DESIGN=ldpc SIZE=ci
   make eco-config DESIGN=ldpc SIZE=ci
   printf '\n[run]\nthreads = 4\n' >> build/eco/ldpc-ci/eco.toml
   make baseline DESIGN=ldpc SIZE=ci
   make result DESIGN=ldpc SIZE=ci
   make judge DESIGN=ldpc SIZE=ci VARIANT=start
   make judge DESIGN=ldpc SIZE=ci VARIANT=baseline
   make judge DESIGN=ldpc SIZE=ci VARIANT=result
   make dont-touch DESIGN=ldpc SIZE=ci VARIANT=result
   make bars DESIGN=ldpc SIZE=ci

``PYTHONPATH`` makes the targets run the tool of this checkout rather than a copy installed from elsewhere (``make release`` sets it by itself). On a shared machine the cores are set in three places. ``NUM_CORES`` is read by the flow (``PLACE_CORES`` for the stages up to placement), ``run.threads`` by the tool, which otherwise takes every core, and ``JUDGE_JOBS`` by the judge (two OpenSTA runs at once by default). ``make eco-config`` writes a ``[run]`` table only for ``ECO_STOP_AT_BARS=1``, as the last table of the file, hence the line added above. With ``ECO_STOP_AT_BARS=1`` we append ``threads = 4`` alone (``printf 'threads = 4\n' >> build/eco/ldpc-ci/eco.toml``), because a second ``[run]`` header stops every command with ``cannot be read as TOML (Cannot declare ('run',) twice ...)``. The reduced decoder took about 6 minutes for the start on 4 cores, 2 minutes each for the baseline and the result and 40 to 50 s for each judgement. With the machine loaded to about three times its 15 cores, the start took 21 minutes, the baseline 11, the result 16 and each judgement about 3. At package 3.0.0 the result is one round of 105 hold cells and 2 antenna diodes, and ``make bars`` meets 39 of 39 bars (DRC is not run at this size).

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - writes
   * - ``start``
     - the stock flow, synthesis to the routed and filled layout
     - ``build/flow/DESIGN-SIZE/``
   * - ``eco-config``
     - the run configuration, from the description and the start database, with ``ECO_TIME`` and ``ECO_ROUNDS`` as ``limits.time_limit_min`` and ``limits.max_rounds`` when given, and with ``run.stop_at_bars = true`` for ``ECO_STOP_AT_BARS=1``. It repeats the platform's ``DONT_USE_CELLS`` (every assignment in ``$FLOW_HOME/platforms/ihp-sg13g2/config.mk``) as ``cells.dont_use``, and stops when that file is missing or names no cell.
     - ``build/eco/DESIGN-SIZE/eco.toml``, ``start.v``
   * - ``baseline``, ``result``
     - ``apply`` with an empty change list, and ``fix``
     - ``build/eco/DESIGN-SIZE/baseline/``, ``result/``
   * - ``flow-eco``
     - ``fix`` as the stock flow's ``eco`` stage (see Running as a flow stage)
     - ``build/eco/DESIGN-SIZE/result/``
   * - ``judge``
     - signoff (``signoff/DESIGN-SIZE.toml``) and the OpenSTA judge (``judge/DESIGN.toml``) on ``VARIANT``, at the period of ``flow.period_file``. ``CHECKS`` replaces the list of signoff checks.
     - ``build/signoff/DESIGN-SIZE-VARIANT/``, ``build/judge/DESIGN-SIZE-VARIANT/``
   * - ``drc``
     - the kit's main DRC rules on ``VARIANT``, for a size with ``signoff/DESIGN-SIZE-decks.toml``; with ``DECKS=all`` also the extra and density rules (``signoff/DESIGN-SIZE-decks-all.toml``), whose extra part did not finish within signoff's three hours at full size on a shared machine
     - ``build/signoff/DESIGN-SIZE-VARIANT-drc/``, or ``-drc-all/``
   * - ``dont-touch``
     - the layout dont-touch check of ``VARIANT`` against the start
     -
   * - ``gatesim``, ``power``, ``signoff-lvs``
     - signoff's gate-level simulation of the design file's bench, its power and static IR drop on the bench's workload, and its LVS (on the merged GDS, for a size with ``signoff/DESIGN-SIZE-decks.toml``), each on ``VARIANT``. The design file must name a bench; a bench that reads a variable before its declared value is set fails ``gatesim`` from a random or all-ones start.
     - ``build/signoff/DESIGN-SIZE-VARIANT-gatesim/``, ``-power/``, ``-lvs/``
   * - ``bars``
     - the specification's bars on the start, the baseline and the result
     -
   * - ``release``
     - all of the above in order, from committed files, with ``ECO_ROUNDS`` 7 and ``ECO_TIME`` 240 unless given, so that the round limit or the stop rule ends the fix rather than the time limit. Its DRC steps fail on a size without a deck configuration.
     - ``build/release/DESIGN-SIZE/``
   * - ``row-fill``
     - standard-cell area over the rows left free by macros and their halos
     -
   * - ``crossings``
     - the hold side of the clock crossings that the description lists
     -
   * - ``manifest``, ``check-manifest``
     - write one design's manifest, and check every design's
     - ``blocks/DESIGN/frozen.sha256``
   * - ``bench``
     - the design's reduced bench
     -
   * - ``unit``, ``faults``
     - the unit tests, and the planted faults
     -
   * - ``test``
     - CI, which runs on the FFT's second drop at its reduced size whatever ``DESIGN`` and ``SIZE`` say
     - ``build/ci/fft2-ci/``

Where signoff's run of every rule cannot finish, the kit's own script runs them in KLayout's hierarchical mode, which is much faster on a block of standard cells, and ``scripts/drc_counts.py BASELINE_DIR RESULT_DIR`` sets the markers of the two runs' ``.lyrdb`` reports side by side per rule, exiting 1 when the result has more of any rule:

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=GDS --topcell=TOP \
       --run_mode=deep --mp=3 --run_dir=DIR

That script's extra deck (``sg13g2_maximal.drc``, with the latch-up rules LU.c and LU.c1) does not end at full size in either mode, because the tie Activ of each placed row merges into one long polygon. It finishes in 33 to 43 minutes when a copy of the deck, kept in the build folder, adds ``tiles``, ``tile_borders`` (25 um, more than the 20 um reach of LU.a) and ``threads`` after its run mode switch and runs flat. A tiled run flags a few pSD.d, pSD.d1 and pSD.e markers on the tile seams, alike on baseline and result, and a rule with more markers on the result must be checked off the seams ("The kit's whole DRC on the full-size baselines and results" in ``runs/``). On a full-size FFT layout it took 136 minutes and 28.6 GB, so it must run alone on a 48 GB machine.

``crossings`` fails on a design that lists no crossing, such as the decoder, since it would time nothing, and CI then leaves it out with a line that says so. ``drc`` fails on a size without a deck configuration (the decoder's reduced size has none).

Run records
~~~~~~~~~~~

A run of a project block is recorded in ``runs/``, as a few paragraphs on what was run, with the commit, the commands, the reports' figures and what was not run. The record also lists every key of the run configuration that differs from the tool's defaults. ``make eco-config`` writes only the description's facts, the start's files, the platform's ``cells.dont_use`` and the ``[limits]`` that ``ECO_TIME`` and ``ECO_ROUNDS`` give, so the list holds those limits, ``cells.dont_use`` and any key added by hand. Release 3.0's configuration writer wrote no ``cells.dont_use``. Both tables are printed with:

.. code-block:: sh

   sed -n '/^\[limits\]/,/^$/p; /^\[run\]/,/^$/p' build/eco/ldpc-ci/eco.toml

and the record gives them as a table, with the defaults beside them. Release 1.0, for example, ran with these:

.. list-table::
   :header-rows: 1

   * - key
     - value
     - default
   * - ``limits.max_rounds``
     - 4
     - 3
   * - ``limits.time_limit_min``
     - 105
     - 60

A record whose configuration differs in no key says so. The hold guard band and the macro-pin margin that planning used are also at the head of the tool's ``report.md``.

Error messages
--------------

Bad input ends the run with one line on standard error and exit status 2, and the output folder is left empty. A folder that did not exist is created empty, even when the configuration is at fault, if ``--out`` names it or the file can still be read for ``output.dir``:

.. code-block:: text

   sambalpuri-eco: error: FILE: FAULT

FILE is the file at fault (the configuration, when a key is wrong). An internal failure prints ``sambalpuri-eco: internal error: ...`` and exits with 1. A wrong command line gives ``sambalpuri-eco: error: command line: ...`` and exits with 2.

A few internal failures come from the setup and not from the tool:

.. list-table::
   :header-rows: 1

   * - internal error
     - meaning
   * - ``openroad is not on PATH``
     - the tools of the machine are missing
   * - ``SCRIPT timed out after N s; see LOG``
     - an OpenROAD step ran past its time-out (four hours for apply, one for extraction)
   * - ``a round failed (...); the outputs are those of round N``
     - ``fix`` wrote the best round so far, and ``run.log`` holds the traceback
   * - ``the placement check failed after the edits; see LOG``
     - ``apply`` could not legalize the replayed edits

.. list-table:: Configuration and output folder
   :header-rows: 1

   * - FAULT
     - meaning
   * - ``configuration file does not exist``, ``cannot be read as TOML (...)``
     - the file itself
   * - ``unknown key 'KEY'``, ``'KEY' must be a table``, ``missing key 'KEY'``
     - the key table above
   * - ``a corner has no name``, ``corner C has role R, not one of slow, typical, fast``, ``corner C has rc R, not one of max, nom, min``, ``corner C has no Liberty``
     - a ``[[corner]]`` entry
   * - ``no corner is defined``, ``two corners share a name``, ``no corner of role slow`` (or ``fast``)
     - the set of corners
   * - ``a mode has no name``, ``mode M has no SDC``, ``no mode is defined``, ``two modes share a name``
     - the modes
   * - ``environment variable NAME is not set``
     - a ``$NAME`` in a path
   * - ``Liberty file does not exist``, ``SPEF does not exist``, ``SDC file does not exist``, ``database does not exist``, ``netlist does not exist``, ``extraction rules does not exist``, ``metal fill rules does not exist``, ``technology LEF does not exist``
     - a named file is missing (FILE is that file)
   * - ``'limits.KEY' must be a number of at least 0``, ``'limits.max_rounds' must be a whole number of at least 0``, ``'extraction.spef_tolerance_pct' must be a number of at least 0``
     - a limit or the SPEF tolerance is negative or not a number, or ``max_rounds`` is not a whole number
   * - ``'port_skew.KEY' must be a number of at least 0``, ``'port_skew.exclude' must be a list of port names``
     - the ``[port_skew]`` table
   * - ``'run.threads' must be a whole number of at least 0``, ``'run.stop_at_bars' must be true or false``
     - the ``[run]`` table
   * - ``'extraction.cap_scale' must map max, nom, min to numbers above 0``
     - a ``cap_scale`` entry with another name, or a value that is not a number above 0
   * - ``'cells.dont_use' must be a list of names``, and the same for ``'cells.buffers'``, ``'cells.delays'``, ``'dont_touch.nets'`` and ``'dont_touch.cells'``
     - a name list that is a plain string or holds something else than strings
   * - ``no output folder: give --out or set output.dir``, ``the output folder is a file``, ``the output folder is not empty``, ``the output folder is an input's folder``
     - the output folder
   * - ``exists already; the change list is never written over``, ``its folder does not exist``
     - ``make-changes --out``
   * - ``change list does not exist``, ``signoff run folder does not exist``
     - ``apply --changes``, ``calibrate --signoff``

.. list-table:: Database, Liberty and netlist
   :header-rows: 1

   * - FAULT
     - meaning
   * - ``the database cannot be read``, ``the database holds no block``
     - not an OpenROAD database of this version
   * - ``not globally routed: the block has no GCell grid``, ``not detail routed: N signal nets have no wires``
     - not the final stage's database
   * - ``the database's top is T, the configuration names U``
     - ``design.top``
   * - ``master M has no Liberty at corner C``, ``corner C: master M (instance I) has no Liberty``
     - a corner's Liberty list misses a cell or macro
   * - ``corner C: cell M of the cell lists has no Liberty``, ``cell M of the cell lists has no LEF in the database``
     - ``cells.buffers`` or ``cells.delays`` names a cell that cannot be used
   * - ``no cell found in the Liberty file``, ``line N: ...``, ``unsupported time_unit``, ``unsupported capacitive_load_unit``, ``the Liberty file cannot be read (...)``
     - the Liberty reader
   * - ``cannot be read (...)``, ``line N: unexpected character``, ``line N: expected ...``, ``no module T``
     - the Verilog reader
   * - ``does not match the database: ...``
     - the netlist is not the database's. The first fault follows, such as ``instance I of the database is not in the netlist``, ``instance I is M in the netlist and N in the database``, ``P is on net X in the database and unconnected in the netlist``, ``net X of the database is split in the netlist at P``, ``the netlist joins nets X and Y of the database at P``

.. list-table:: Extraction, SPEF and SDC
   :header-rows: 1

   * - FAULT
     - meaning
   * - ``extraction.tech_lef is not given and $FLOW_HOME has no IHP technology LEF``
     - set ``extraction.tech_lef``
   * - ``no cut layer with a resistance``
     - the LEF given is not a technology LEF
   * - ``net X: A fF against B fF extracted (P%)``, ``net X is missing``, ``net X is not in the layout's extraction``
     - a given SPEF does not match the layout (FILE is the SPEF)
   * - ``unreadable capacitance unit``, ``unreadable net header``, ``no net in the SPEF``, ``the SPEF cannot be read (...)``
     - a given SPEF cannot be read
   * - ``line N: MESSAGE``, ``... not found``
     - an SDC command failed, or named an object that does not exist (FILE is the SDC)

.. list-table:: Change list (``apply``)
   :header-rows: 1

   * - FAULT
     - meaning
   * - ``line 1: the change list is empty; it needs a header``, ``line N: empty line``, ``line N: not JSON (...)``
     - the file's form
   * - ``line 1: the header's format is ...``, ``unsupported version``, ``the header has no top``, ``the header has no sha256 digest``
     - the header
   * - ``line N: unknown op``, ``line N: OP has no 'FIELD'``, ``line N: OP: 'FIELD' must be ...``
     - an edit's fields
   * - ``the change list is for top T, the database's is U``, ``the change list's digest D is not the database's E``
     - the list is for another database
   * - ``line N: OP: FAULT`` (for example ``pre.master is A, the current master is B``, ``net X is dont-touch``, ``P would move to X, and I is dont-touch``, ``the site run is taken``, ``X is named in the SDC``)
     - a precondition fails on the database as the edits before it leave it

.. list-table:: Calibration
   :header-rows: 1

   * - FAULT
     - meaning
   * - ``has no layout/final.v``
     - the folder is not a signoff run folder
   * - ``has N SPEF files that fit corner C under parasitics/``
     - no SPEF, or more than one, matches the corner
   * - ``does not match the database: ...``
     - signoff's netlist is of another database

Limits
------

* The tool handles flat IHP SG13G2 blocks. Macros, clock-tree cells and dont-touch objects are never edited, apart from the electrical repair of clock nets, useful skew on clock leaf nets and the port-balance chain in front of a clock-tree cell. One useful-skew cell adds at most 350 ps.
* Apply takes every cell of class ``CORE SPACER`` for fill, decaps included, as the planner does. It removes them all before the edits and fills the rows again with the masters that the start used, so a decap comes back only where the refill puts one. We refilled the reduced FFT start with the platform's default ``FILL_CELLS``, which adds ``sg13g2_decap_4`` and ``sg13g2_decap_8`` to the two fill cells of the FFT flow. One round of ``fix`` on it made the same 150 edits as on the flow's own start, and the result held 7,308 decaps against the start's 7,441. A block that needs a given amount of decap should count it after the run.
* The timers leave out ``set_clock_latency`` on pins and loads on supply ports, as signoff does. The OpenSTA judge reads the SDC as written, so an SDC with either can give the judge other figures than the tool.
* During planning the slew and capacitance counts are updated only around the edited nets. Each round is judged by a whole count after extraction.
* A net driven by a tie cell is repaired only by copies of the tie cell near clusters of its loads, sized by the planner's own wire estimate and kept without a timing trial. A tie cell with a single load that is still over its limit is reported (``no_candidate``).
* Apply checks that each wired signal net touches every one of its pins, and reroutes a net that misses one (specification, Apply). The check was made for a fault on the decoder's reduced block, where the router mended 30 spacing violations on the clock tree's non-default-rule nets and left ``clk`` without its wire to the port, with no violation reported. Release 2.0 (package 2.0.0) does not have the check: there a net counts as open only when it has no wire left, and only signoff's ``routing`` and ``parasitics`` checks and the judge find such a net. The check looks for contact between wire and pin, not for a wire in one piece, and when it finds a net the extra detailed route costs about 100 s on the reduced decoder.
* Some output is left untidy. A relative path of the configuration is shown from the configuration's real folder, so a file under a linked ``build/`` folder is named by the link's target in an error. The ``analyze`` report keeps the start WNS and start TNS columns, filled with ``-``. A ``design.top`` that differs from the database's top is reported against the database, not the configuration.

The Known issues section of the README lists what the FFT runs left open and the checks that were not run.
