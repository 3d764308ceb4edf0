sambalpuri-eco specification
============================

sambalpuri-eco takes a routed and extracted IHP SG13G2 block and returns an edited, rerouted block in which hold, slew and capacitance violations are cleared in every mode and corner and most of the slow-corner setup loss is recovered. Decisions are made in Python (package ``sambalpuri_eco``). OpenROAD is used as a database, timer, legalizer, router and extractor only, through Tcl scripts that the package starts as separate ``openroad`` processes and talks to through files and JSON lines.

A run works in rounds. Each round times every scenario on the current extraction, plans a batch of edits, writes them to the change list, applies them, legalizes, reroutes and extracts again. A round's gains count only after that extraction, because an incremental reroute also moves nets that no edit touched.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - action
   * - ``sambalpuri-eco check CONFIG``
     - reads and checks every input; writes ``check.json`` to the output folder only when every check passes
   * - ``sambalpuri-eco analyze CONFIG``
     - checks, extracts, times every scenario and writes ``report.md`` and ``report.json`` with every violation
   * - ``sambalpuri-eco fix CONFIG [--out DIR]``
     - the whole job: rounds of planning, apply and extraction, then the outputs of the last accepted round
   * - ``sambalpuri-eco apply CONFIG --changes FILE [--out DIR]``
     - replays a change list on the configured database; an empty list (header only) gives the no-edit rerun used as the baseline
   * - ``sambalpuri-eco make-changes CONFIG --out FILE``
     - writes an empty change list (header only) for the configured database

Exit status is 0 on success, 2 on bad or unsupported input, and 1 on an internal failure. On bad input the tool prints exactly one line to standard error, ``sambalpuri-eco: error: FILE: FAULT``, before anything is written, and the output folder is left empty (it is created empty if it did not exist).

The Tcl entry point ``sambalpuri_eco/tcl/sambalpuri_eco.tcl`` defines ``sambalpuri_eco_fix CONFIG OUT`` for use from a flow's hook scripts. It runs ``sambalpuri-eco fix CONFIG --out OUT`` (or the command in ``SAMBALPURI_ECO``) and returns the path of ``OUT/design.odb``. It raises a Tcl error that names the exit status when the command exits with a status other than 0, and one that names the file when ``OUT/design.odb`` was not written.

``mk/sambalpuri_eco.mk`` adds a make stage ``eco`` after the flow's final stage, which runs ``fix`` on the flow's ``6_final.odb`` with the configuration ``ECO_CONFIG`` into ``ECO_OUT``, and a target ``clean_eco`` that removes ``ECO_OUT``. The stage exits with status 2 when ``ECO_CONFIG`` is not set or ``6_final.odb`` is missing. CI runs its fix through this stage (``make flow-eco``), which must rebuild no stage of the start.

Run configuration
-----------------

The configuration is a TOML file. Relative paths count from the file's folder, and ``$NAME`` or ``${NAME}`` expands an environment variable. An unknown key is an error.

.. list-table::
   :header-rows: 1

   * - key
     - meaning
   * - ``design.odb``
     - the routed database (the flow's final stage); it must be detail routed
   * - ``design.netlist``
     - Verilog written from that database; it must match the database
   * - ``design.top``
     - the top module name
   * - ``design.metal_fill_rules``
     - the flow's metal fill rules; when given, apply draws the metal fill again after routing (a start with metal fill needs it)
   * - ``[[corner]]`` ``name``, ``role``, ``rc``, ``liberty``, ``spef``
     - one entry per corner: role is ``slow``, ``typical`` or ``fast``; rc is ``max``, ``nom`` or ``min`` (by default ``max`` for slow, ``nom`` for typical and ``min`` for fast); liberty lists every cell and macro file for that corner; spef is optional and, when given, is compared with the tool's own extraction
   * - ``[[mode]]`` ``name``, ``sdc``, ``env``
     - one entry per mode: its SDC files, read unchanged, and environment variables that the SDC reads
   * - ``extraction.rules``
     - the extraction rules file (the kit's ``IHP_rcx_patterns.rules``)
   * - ``extraction.cap_scale``
     - capacitance scale per rc: ``{ max = 1.12, nom = 1.0, min = 0.88 }``; resistance is not scaled
   * - ``extraction.tech_lef``
     - the technology LEF that extraction reads for via resistance (default: the IHP platform's technology LEF under ``$FLOW_HOME``)
   * - ``extraction.spef_tolerance_pct``
     - largest allowed difference in a net's total capacitance between a given SPEF and the tool's extraction (default 2)
   * - ``dont_touch.nets``, ``dont_touch.cells``
     - instance and net names (``*`` allowed) that are never edited, added to those marked in the database. A dont-touch cell is never resized, removed, moved, cloned or given swapped pins, but a new cell may drive one of its inputs. A dont-touch net is never split, buffered or reconnected, so the net between a synchronizer's two flops is marked on its own
   * - ``cells.buffers``, ``cells.delays``
     - masters that the tool may insert; default ``sg13g2_buf_1`` .. ``sg13g2_buf_16`` and ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``
   * - ``cells.dont_use``
     - masters that are never chosen
   * - ``limits.area_growth_pct``
     - largest standard-cell area growth over the start (default 3.0)
   * - ``limits.hold_guard_ps``, ``limits.setup_guard_ps``
     - guard bands added to each hold and setup target (defaults 10 and 5; calibration may raise them)
   * - ``limits.macro_pin_hold_margin_ps``
     - hold margin of every macro input pin on top of the hold guard band, from the first round on (default 56, derived under Budgets)
   * - ``limits.clock_slew_ps``
     - largest slew at a register clock pin at the typical corner that a move on the clock tree may leave (default 150, see Clock slew under Planning)
   * - ``limits.search_radius_um``, ``limits.search_limit_um``
     - site search radius and its hard limit (defaults 20 and 60), counted from the nearest row site
   * - ``limits.max_rounds``, ``limits.time_limit_min``
     - round limit (default 3) and run time limit (default 60)
   * - ``limits.tns_noise_ps``
     - the noise floor below which a TNS change counts as no change (default 5 ps per mode)
   * - ``port_skew.limit_ns``, ``port_skew.limit_pct``
     - how far a port register's clock may arrive from its clock's mean arrival: the larger of the two, the second as a share of the clock's period (defaults 0.5 and 3)
   * - ``port_skew.guard_ps``
     - guard band kept inside that limit by a useful-skew move (default 20)
   * - ``port_skew.exclude``
     - port names (``*`` allowed) whose paths make no port register, for example an asynchronous reset
   * - ``run.threads``
     - cores given to the router and to the timers (default: all)
   * - ``run.stop_at_bars``
     - stop as soon as every bar is met, with no closure rounds (default false)
   * - ``output.dir``
     - output folder, overridden by ``--out``; never an input's folder

Inputs and checks
-----------------

``check`` runs these before anything is written. Each fault gives one line naming the file and the fault.

.. list-table::
   :header-rows: 1

   * - fault
     - detected by
   * - missing file or unreadable configuration
     - the loader
   * - no corner of role ``slow`` or no corner of role ``fast``, or a corner without Liberty
     - the loader
   * - a database that is not detail routed (signal nets without wires)
     - the design dump
   * - a master used in the database without Liberty at some corner
     - the design dump against every corner's Liberty
   * - an SDC that fails to read, or names an object that does not exist
     - one timer session per mode, reading the SDC with errors trapped
   * - a netlist that does not match the database (instances or connections)
     - comparing the netlist's instances and connections with the dump
   * - a given SPEF whose nets do not match the layout, or whose capacitance differs from the tool's extraction by more than the tolerance on any net
     - the extraction comparison
   * - a change list whose header digest is not the database's
     - ``apply`` before any edit

Design dump
-----------

``tcl/dump.tcl`` writes one JSON file from the database. Distances are in database units (``dbu_per_micron`` is given). Python never reads DEF text.

.. code-block:: text

   {"top": ..., "dbu_per_micron": 1000, "die": [x0,y0,x1,y1], "core": [...],
    "site": {"name": "CoreSite", "width": 480, "height": 3780},
    "rows": [{"name", "origin": [x,y], "orient", "sites": N, "step": 480}],
    "masters": {"NAME": {"width", "height", "area_um2", "class": "CORE|BLOCK|CORE_ANTENNACELL|CORE_SPACER|...",
                "pins": {"A": {"direction": "INPUT|OUTPUT|INOUT", "use": "SIGNAL|CLOCK|POWER|GROUND"}}}},
    "instances": {"NAME": {"master", "origin": [x,y], "orient", "status": "PLACED|FIRM|LOCKED|FIXED",
                  "dont_touch": bool, "bbox": [x0,y0,x1,y1], "halo": [l,b,r,t] or null}},
    "macro_pins": {"INSTANCE": {"PIN": [x,y]}},
    "nets": {"NAME": {"type": "SIGNAL|CLOCK|POWER|GROUND", "dont_touch": bool, "special": bool,
             "pins": [["inst", "pin"] | ["PIN", "port"]], "routed": bool, "wire_length": dbu}},
    "blockages": [{"bbox": [...], "soft": bool}],
    "gcells": {"x": [grid], "y": [grid], "usage": {"Metal2": [[used, capacity], ...]}},
    "digest": "sha256:..."}

The physical loads of a net are the instance input pins and top-level output ports listed under the net. Timing fanout (``timer.fanout``) comes from the timer and also holds arcs from one output of a cell to another, which are no load on the net. Every edit that splits or clones a net takes its loads from the database net, never from timing fanout.

The digest is the SHA-256 of a canonical text: one line per instance (name, master, origin, orientation), one line per net (name and its sorted pins) and one line per net with wiring (name and the count and total length of its wire segments), all sorted by name.

Scenarios and timers
--------------------

A scenario is a mode at a corner. Each has its own timer, an ``openroad`` process running ``tcl/timer.tcl`` that holds the database, its corner's Liberty and SPEF, and its mode's SDC, with ``clock_tree_built`` set, clocks propagated and on-chip variation on. Only one corner is loaded in a process, since a session with several corners mixes the latencies of generated clocks.

The timer reads one JSON request a line on standard input and writes one JSON reply a line on standard output, prefixed ``@@ ``. Every reply has ``"ok": true`` or ``"ok": false, "error": TEXT``.

.. list-table::
   :header-rows: 1

   * - request ``cmd``
     - reply
   * - ``summary``
     - ``wns``, ``tns`` (setup, ns), ``hold_wns``, ``hold_tns``, ``setup_count``, ``hold_count``, ``slew_count``, ``cap_count``, ``fanout_count``
   * - ``endpoints`` ``{check: setup|hold, limit}``
     - ``endpoints``: ``[[pin, slack], ...]`` for every endpoint with slack below limit (ns)
   * - ``slacks`` ``{pins: [...]}``
     - ``slacks``: ``{pin: [setup, hold]}`` worst slack through each pin (ns, ``null`` if untimed)
   * - ``slews`` ``{pins: [...]}``
     - ``slews``: ``{pin: slew}`` the worst late slew at each pin, rising or falling (ns, ``null`` where the pin has none)
   * - ``path`` ``{endpoint, check}``
     - ``points``: the worst path as ``[{pin, net, arrival, slew, rise, load}]`` from the launch clock pin to the endpoint; ``load`` is the capacitance on a driver pin's net, pins and wire (pF, ``null`` at other pins)
   * - ``electrical``
     - ``violations``: ``[{pin, net, kind: slew|cap|fanout, value, limit}]``
   * - ``net`` ``{net}``
     - ``load_pf``, ``slew_ns`` (worst at the driver), ``driver``, ``fanout``: timing fanout pins
   * - ``edit`` ``{op, ..., quiet, estimate}``
     - applies one what-if edit (the change-list ops below), gives the new nets an estimated wire load from their pins' half-perimeter, and replies with a summary of the new state, or with ``quiet: true`` alone when ``quiet`` is true; edits stack. A ``move``, and an edit with ``estimate: pins``, has every other net that it touches estimated again from its pins (see Closure under Planning); the planner drops ``estimate`` before the edit goes to the change list
   * - ``undo`` ``{quiet}``
     - undoes the last edit that was not kept; replies like ``edit``
   * - ``keep``
     - makes every stacked edit permanent
   * - ``quit``
     - ends the process

Python sends each candidate to every timer, reads their summaries, and then sends ``keep`` or ``undo`` to all of them alike. A new net keeps its estimated load until the next extraction. Of a candidate's edits only the last asks for a summary, and the undos of a rejected candidate are quiet, since Python holds the summary of the state before it.

A ``summary`` request counts the slew, capacitance and fanout violations over the whole design. The summary after an ``edit`` or ``undo`` counts them again only on the nets that the edits since the last count changed (connected, resized, moved or re-estimated), and on the output nets of the cells that those nets drive; the rest is carried over from the last count. A change of slew that passes through two cells or more is therefore seen only at the next ``summary`` request, which the planner sends at the start of each round. Over 400 changed nets, or where the region holds a top-level port or a standard cell's unconnected output (which the per-net report leaves out), or a net that the timer cannot name, the whole design is counted. At 33,000 cells this cut a what-if trial (edit and undo on six timers) from about 5.5 s to about 0.55 s, with counts equal to a whole count after 150 kept edits of a full-size change list (measured on a loaded machine).

Extraction
----------

``tcl/extract.tcl`` repeats the judge's recipe, as the scripts that signoff writes into its run folder show: cut resistances are set from the technology LEF's via resistances, ``extract_parasitics`` runs with the kit's ``IHP_rcx_patterns.rules``, and each corner's SPEF is written with capacitance scaled by its ``cap_scale`` and resistance unscaled. A given SPEF is compared net by net with this extraction. A net missing on either side, or a total capacitance differing by more than ``spef_tolerance_pct`` (and 0.5 fF), stops the run with a bad-input error.

Calibration
-----------

``sambalpuri-eco calibrate CONFIG --signoff DIR`` compares the tool's timers with signoff's own netlist and SPEF from a signoff run folder, per scenario: WNS, the hold slack of every endpoint with hold slack under 50 ps, and the slew and load of the 100 longest nets. It writes ``calibration.json`` with the largest difference of each kind and the guard bands that follow from them: the hold guard band is the larger of 10 ps and the largest hold difference, and the setup guard band the larger of 5 ps and the largest WNS difference. The command changes no configuration; the block owner sets ``limits.hold_guard_ps`` and ``limits.setup_guard_ps`` from it.

Change list
-----------

The change list ``changes.jsonl`` holds one JSON object a line. The first line is the header:

.. code-block:: text

   {"format": "sambalpuri-eco-changes", "version": 1, "top": "fft_top", "digest": "sha256:..."}

Every other line is one edit, in the order applied. Each edit has ``op``, ``round``, ``target`` (the violation it aims at, as ``KIND:MODE:CORNER:PIN``), ``reason``, ``gain_ps`` (the predicted gain) and ``pre`` (its preconditions). Sites are given as ``[x, y, orient]`` in database units, on a row site.

.. list-table::
   :header-rows: 1

   * - op
     - fields
     - preconditions
   * - ``resize``
     - ``instance``, ``master``
     - ``pre.master`` is the current master; any extra width is on free or fill sites beside the cell
   * - ``insert_buffer``
     - ``net``, ``loads`` (``inst/pin`` or port names), ``master``, ``instance``, ``new_net``, ``site``
     - each load is on ``net``; ``instance`` and ``new_net`` do not exist; the site run is free or fill
   * - ``remove_buffer``
     - ``instance``
     - ``pre.master``, ``pre.input_net``, ``pre.output_net`` are current; the instance is a buffer or delay cell and no port buffer
   * - ``clone``
     - ``instance``, ``new_instance``, ``new_net``, ``loads``, ``site``
     - ``pre.master`` and each load's net are current; the site run is free or fill
   * - ``move``
     - ``instance``, ``site``
     - ``pre.site`` is the current place; the new site run is free or fill
   * - ``swap_pins``
     - ``instance``, ``pins`` (two input pins)
     - ``pre.nets`` are the pins' current nets; the pins are equivalent in Liberty
   * - ``diode``
     - ``instance``, ``master``, ``net``, ``pin``, ``site``
     - ``instance`` does not exist and the site is free or fill; written by the tool after each round's antenna repair, so that a replay recreates the same diodes

A ``clone`` gives the new instance the master of ``instance`` and the nets of its inputs (a tie cell has none), and moves the listed loads to its output on ``new_net``.

When a top-level port is among an ``insert_buffer``'s loads, the port keeps the net of its own name: the driver and the loads not listed move to ``new_net``, and the new cell drives the port's net. Otherwise the written netlist would drive the port from both sides of the cell. The planner and the timers still see the port on ``new_net``, so apply keeps a map from their net names to the database's for the rest of the round: ``net`` stands for the database net ``new_net`` and ``new_net`` for the port's net. A second cell in front of the same port (a hold chain) therefore names the first cell's ``new_net`` as its ``net``. The map is cleared where the round number changes and at each ``diode`` edit, since the next round is planned on the database's names and diodes are recorded with them. The precondition check replays the list the same way.

Apply checks the header digest first and then every precondition of a round before it changes anything, so a list replayed on the wrong database fails cleanly with nothing written. Names and sites are fixed in the list, so a replay on the start gives the same netlist and placement.

Objects that any mode's SDC names (in clocks, case analysis, disabled arcs or exceptions) are protected like dont-touch objects for ``swap_pins``, ``clone`` and ``remove_buffer``, since an edit could move a live path under an exception.

A dont-touch cell or net is one that the database marks or that a pattern of ``dont_touch`` names. Besides the rules of the configuration table, an edit is refused when it would move a pin of a dont-touch cell to another net, unless an input moves to a net that a new cell drives:

* an ``insert_buffer`` with a port among its loads, when the driver of ``net`` or a load that the edit does not list is a pin of a dont-touch cell, because these move to ``new_net``;
* a ``remove_buffer``, when a load on its output net is a pin of a dont-touch cell, because the loads move to the input net.

A port buffer is a buffer or delay cell with a top-level port on its input net or its output net. Signoff's electrical check wants a buffer or pad between every port that switches and the logic behind it, and the stock flow places one with ``buffer_ports``, so a port buffer is never removed. The planner refuses such a removal with reason ``port_buffer``, and the precondition check refuses a ``remove_buffer`` of one.

A ``diode`` on a dont-touch net is refused as well. The precondition check refuses these edits in a change list, and the planner refuses every candidate that holds one with reason ``dont_touch``. A hold point whose chain would be refused under these rules is no insertion point, so the planner goes on to the next point up the path, and reports ``dont_touch`` only when no point is left.

OpenDB refuses to reconnect a pin of a cell or net that the database marks dont-touch. Apply therefore lifts a marked cell's mark only while one of its inputs moves to a new cell's net, and lifts the marks of marked nets around ``repair_antennas`` until the diodes on them are taken out. Every mark is set again at once, and the written database keeps them all. Wires are not covered by these rules: a reroute or an antenna jumper may change a dont-touch net's wires.

Apply
-----

``tcl/apply.tcl`` runs in one ``openroad`` session on the start database:

1. check the digest and every precondition;
2. remove fill cells; make the edits through the database and the resizer, with explicit instance and net names;
3. place new cells on their sites and run ``detailed_placement`` with every unchanged cell locked, then restore their status, and run ``check_placement``;
4. destroy the wires of every net whose pins changed or moved, and of every signal net with a pin within 10 sites of a new or moved cell, then run an incremental global route. Clock nets are left out of the second group, since a reroute moves the clock arrival at every register that they feed;
5. ``detailed_route``, then ``check_antennas`` and up to three passes of ``repair_antennas`` and detailed routing. Antenna repair runs after the first detailed route, not after the incremental global route, because a repair at that point rebuilt a new net's guides without its pins and the router then left the net unrouted while reporting no violation. A net left without wires counts as a router violation. ``repair_antennas`` takes no list of nets (its options are the diode cell, the iteration count, the ratio margin and the choice of jumpers or diodes), so after each pass apply removes every new diode whose signal pin is on a dont-touch net before it routes again, and no further pass is run when every violation left is on such a net;
6. check every wired signal net's pins against its wire: a pin is reached when a wire segment or via shape of its net touches one of the pin's shapes on the same layer. A net that misses a pin loses its wire and is routed once more, and a pin still missed counts as a router violation, is listed as ``unreached_pins`` in ``apply.json`` and is reported as a violation of kind ``open``. The router can rip up clock wires while it mends spacing and leave a port off its net with no violation reported;
7. refill, ``global_connect``, and write the database, DEF and Verilog.

The apply step reports the router's violation count, the antenna count and the placement check, records the diodes that antenna repair added as ``diode`` edits, and lists the dont-touch nets whose antenna violations it left. Each of these is reported as a violation of kind ``antenna`` with reason ``dont_touch``, and it counts among the round's antenna violations.

Planning
--------

Electrical fixes come first, since every delay follows the slews; setup comes next; hold comes last, because hold spends the setup margin that remains. Wherever the planner compares WNS it counts it clamped at zero: a scenario whose setup slack is positive may lose margin down to zero plus the setup guard band, and a scenario that fails setup may not get worse. A net that an edit creates must stay within 80% of its Liberty slew and capacitance limits at every corner, since its wire is only estimated until the next extraction; a net that an edit changes must stay within 90% or get no worse.

Electrical. A net over a slew, capacitance or fanout limit at any corner gets a larger driver of the same footprint family first. Otherwise its physical loads are split into clusters by place, each behind a buffer near its centroid. Clock nets that are not dont-touch are repaired the same way (driver resize first), and the change in clock latency is checked in every scenario before the edit is kept. A slew violation at a macro input pin that a larger driver does not clear gets a small buffer beside the pin. A net driven by a tie cell is never resized or buffered but split among copies of its tie cell, as below.

Tie nets. A tie cell is a cell whose Liberty output has a constant function (in the kit, ``sg13g2_tiehi`` and ``sg13g2_tielo``). When its net is over a slew, capacitance or fanout limit at any corner, the net's physical loads are divided into clusters by place, and each cluster but the one that keeps the original cell gets a ``clone`` of the tie cell (the same master) driving that cluster on a new net. The rule is exact:

* A tie cell or net that is dont-touch or named in an SDC is not split (``dont_touch``). A tie net on a clock pin (an SRAM's unused BIST clock) is split all the same, since it carries no clock. Output ports stay on the original net, so that a port keeps its own net name. A load on a dont-touch cell moves like any other, since a new cell may drive a dont-touch cell's input. A net with no load but ports is reported ``no_candidate``.
* The clusters start as one, holding the original tie cell and every load. The cluster with the most members that is over a bound is cut in two, and this repeats until every cluster is within its bounds and there are at least as many clusters as the largest ratio of a reported value to its limit on the net, rounded up (further cuts take the cluster with the most members). A cut sorts the members along the longer side of their bounding box (x when the sides are equal) and puts the first half, rounded down, in one cluster. A load's place is its cell's centre, or the pin itself on a macro. The original tie cell counts as one member at its centre, together with the ports, which have no place in the design dump.
* The cluster that holds the original tie cell must keep a load, so a cut that would leave the cell alone takes one more member, and a cluster of the cell and one load is not cut. A cluster of one load is not cut either, even when it is over a bound.
* A cluster is within its bounds when all of these hold:

  * it holds no more loads than 75% of the tie output's ``max_fanout``, rounded down (6 with the kit's default of 8);
  * its estimated capacitance, the pins' Liberty capacitance (10 fF for an output port) plus 0.2 fF per um of wire over the half-perimeter of its members, is within 80% of the tie output's ``max_capacitance`` at every corner (0.24 pF with the kit's default of 0.3 pF);
  * its estimated slew is within 80% of the smallest ``max_transition`` of its pins and of the tie output at every corner. The estimate is 2.2 r L (c L / 2 + C), the 10 to 90% rise behind a wire of length L, the half-perimeter, with every pin at its far end (r = 2 ohm per um, c = 0.2 fF per um, C the pins' capacitance). An SRAM input, whose tightest limit is 0.38 ns at the fast corner, allows 0.30 ns.

  A new cluster's half-perimeter is that of its loads, since its copy is meant to sit at their centroid. The half-perimeter of the cluster that keeps the original cell includes the cell.
* Each copy is placed by the site map near its cluster's centroid like any new cell, and all copies of one net count against the area budget together. When a copy finds no site or the area does not fit, the net gets no copy and is reported (``no_room`` or ``area_budget``). When no cut is possible (the tie cell and one load), the net is also reported ``no_candidate``.

A tie net's split is kept without a what-if trial. The net carries no timing, so no setup or hold figure can move, and a trial would tell nothing that the estimate does not, because the timers model a new net as a lumped load without resistance while the original net keeps its extracted Elmore delays until the next extraction. The edits still go to every timer and to the planner's netlist, and the timers' summary after the last copy becomes the planner's state, so later candidates are judged against the new netlist. A tie net is split at most once per round, and the next round's extraction shows what is left. Note that the timers report a tie net by the slew at its loads alone, since OpenSTA checks no capacitance or fanout limit at a constant driver. That slew comes from the wire, because a tie cell has no timing arc and drives with no slew of its own.

Setup. Candidates on the failing paths of the slow corner, cheapest first: removing buffers and delay cells whose removal does not cause hold, slew or capacitance faults; upsizing a driver within its family; and putting non-critical physical loads behind a buffer. A candidate is kept only if no mode's slow-corner TNS gets worse by more than the noise floor, no scenario's WNS gets worse, no hold or electrical violation appears, and the area budget holds. Targets are taken first from the mode that is furthest from its 80% mark. Last comes useful skew: the clock pins of failing flip-flops that share a clock leaf net and fail by similar amounts are moved behind one buffer or delay cell near them, the smallest that covers their need tried first and shorter ones after it (never for macros, dont-touch or SDC-named objects, or flip-flops fed from an input port). One skew cell adds at most 350 ps at the slow corner, and the move must keep the port-skew rule below. Besides the rules above, the move is kept only if every path those flip-flops launch keeps the setup guard band at the slow and typical corners in every mode, and if hold is lost only at their own inputs and at the fast corner by no more than two of the shortest delay cells, which the hold phase then repairs in the same round.

Port skew. A port register is a flip-flop joined to a port by a purely combinational path: from an input port to one of its data inputs, or from its output to an output port. Clock pins, asynchronous set and reset pins, clock ports and the ports under ``port_skew.exclude`` make none. A clock's mean arrival, per mode and corner, is the mean over every flip-flop that it clocks (macros, clock gates and flip-flops that drive a clock aside) of the clock pin's arrival, taken midway between the early and the late arrival, less the clock edge's time. The limit is the larger of ``port_skew.limit_ns`` and ``port_skew.limit_pct`` of the clock's period (500 ps for the FFT at 9.6 ns). A useful-skew move is asked of the timers for the new arrivals of the registers it moves, and the clock's mean is shifted by their sum of changes over the clock's flip-flop count. The move is kept only if, in every mode and corner, every port register of the clock stays within the limit less ``port_skew.guard_ps`` from the shifted mean, or, where it was already further out in the start, no further than it was there. A block whose port registers already miss the rule on the early side gets no useful skew on that clock, since every move shifts the mean later. The FFT is such a block: in test mode the host clock drives the datapath through the clock mux, and its 62 host registers arrive 1.43 ns before the mean at the slow corner.

Port balance. Before the setup waves, the planner looks for the port registers that sit further than the limit less the guard band before their clock's mean in any mode and corner. It climbs each one's clock tree through single-input cells and takes the highest clock net whose subtree holds all of them and no other port register, and whose driver is a cell. A chain of delay cells is placed in front of that driver's input, chosen from the hold phase's chains so that its estimated delay at each corner lies between the least that brings the farthest early register inside the bound and the most that keeps the nearest one from passing the mean by the bound, nearest the middle. The group's own share of a clock moves that clock's mean with it, so a clock of whose flip-flops the group holds 95% or more (the host clock in function mode, where the host registers are alone) sets no bound. No chain is placed on a dont-touch net. The chain is kept only if no mode's slow TNS and no scenario's WNS gets worse, no slew or capacitance violation appears and the port-skew rule holds on the timers' new arrivals. Hold lost at the delayed registers' inputs is left to the hold phase of the same round. On the FFT start the move puts three delay cells (about 1.1 ns at the slow corner, by the estimate) in front of the host clock tree, and test-mode hold TNS falls by 122 ns at the slow corner, since the host's paths into the datapath are most of the start's hold violations.

Clock slew. Signoff's ``clocks`` check limits the slew at every register clock pin at the typical corner to 150 ps, and ``limits.clock_slew_ps`` holds that limit. A register clock pin is a Liberty clock pin of a flip-flop, a latch or a macro, not of a clock gate. A move reaches the register clock pins on the clock nets that it changes or creates, and on the clock nets that these feed through combinational cells and clock gates. Every move whose edits change a clock net or the cell that drives one (a useful-skew cell, a port-balance chain, the electrical repair of a clock net) is kept only if, in every mode at every corner of role typical, no pin that it reaches has a slew over the limit, or, where a pin was over the limit before the move, no more slew than before. A configuration without a typical corner is checked at its slow corners. The timers give the slews (request ``slews``) before the edits and again after them, and a refusal is recorded in the trials with its worst pin. A tie net's split is not checked, since its net carries no clock.

A useful-skew cell that this check refuses is tried again in other shapes before the next cell of its list. A buffer is replaced by a larger one, and a delay cell is followed by a buffer, in both cases the smallest buffer whose estimated slew is within the limit at those corners, or the largest when none is. Last, the first cell is placed once for each half of the group, cut along the longer side of the group's box. The buffer behind a delay cell is not counted in the 350 ps of one skew cell. When every shape is refused, the endpoint keeps the reason ``clock_slew``.

Closure. Once the best round meets every bar, a round goes on to every setup endpoint that still fails at a slow corner, in closure order: the endpoints whose worst path starts at a macro output first, then the rest, worst slack first. A closure round is a whole round, with electrical, setup and hold planned as in any other round, and the first three closure moves below come after the setup moves above and ahead of useful skew, while skew across stages is made within useful skew. Each candidate is kept under the setup trial (no mode's slow TNS and no scenario's WNS worse, no new hold or electrical violation, area within the budget), and one that changes a clock net or the cell that drives one is held to the clock-slew rule and, for a port register, the port-skew rule. The moves, cheapest first:

* ``move``. A cell of the worst path is placed again on free sites nearer its path neighbours: the capture register first, then the cells between the launch cell and the capture register, from the endpoint back. Its target point is the midpoint of the path's driver pin into the cell and the path's load pin out of it, and for the capture register the driver pin of its data input. The site search is that of a new cell, from the target point, and a site is taken only if it brings the cell's centre at least 5 um nearer the path's driver pin, in Manhattan distance. Macros, clock-tree cells, dont-touch cells, cells named in an SDC, cells whose placement status is not ``PLACED`` and cells that an edit of the round has already changed are never moved. Before the trial every net with a pin on the moved cell is estimated again from its new pins in place of its extracted parasitics, so that the trial sees the new wire. The estimate is the half-perimeter of the pins with the timers' wire resistance and capacitance per um (the mean of Metal2 and Metal3 in the platform's RC correlation, capacitance scaled by the corner's ``cap_scale``), both scaled by the net's calibration: the ratio of its extracted wire capacitance to the same estimate at the pins that it had in the extraction, held between 0.5 and 2, because the wire of a net of a few microns is mostly pin access. Half of the wire's capacitance is placed at the driver and the other half, with the pins' capacitance, behind the wire's resistance, and each load gets the Elmore delay of a straight wire of the same scale over its Manhattan distance from the driver. A moved register changes its clock leaf net, so the move counts as a clock-net edit: the clock-slew rule is checked at the register clock pins that the clock nets on the cell reach, and the port-skew rule on their new arrivals.
* Path sizing. Where no resize of a cell of the path was kept in the round, the path's slowest resizable cells (at most four, by their delay on the path) are upsized one step each within their families, as one candidate, and then two steps, a cell with only one step left taking its largest size. A resizable cell is one that a single upsize may change and that has a larger usable size. A path with fewer than two resizable cells gets no candidate, since that would be a single upsize. A cell without room beside it for its larger size is left out, and a candidate left with fewer than two cells is refused (``no_room``).
* Driver clone and repeater. A net of the worst path with more than four physical loads gets a ``clone`` of its driver that takes every load but the path's own and the output ports, which keep their net, placed near their centroid. The driver must be a cell with inputs and a single output that is neither a register (any sequential cell), a macro, a clock-tree cell, a dont-touch cell nor a cell named in an SDC, and its output net and input nets must be neither dont-touch nor clock nets. A net whose path load lies more than 150 um from its driver pin, in Manhattan distance, gets a buffer (``insert_buffer``) in front of that load alone, placed near the midpoint of the two pins. The buffer is the smallest one whose ``max_capacitance`` covers 1.3 times the load pin and the wire over half that distance (0.2 fF per um), or the largest when none does. The nets are taken from the endpoint back. The new nets are held to 80% of their Liberty limits and the nets whose pins change to 90% or no worse. These nets (the one that gives up the loads, and for a clone the nets of the driver's inputs) are estimated again from their pins as for a ``move`` before the trial.

  Each endpoint tries the four kinds above in this order (``move``, path sizing, driver clone, repeater), and each kind keeps at most one candidate for it in a round. After a kept candidate the next kind works on the endpoint's worst path as it then stands, and an endpoint that meets is left. A candidate refused for one endpoint is not tried again for another in the round. Every refusal is recorded in the trials under the move's name (``move``, ``path_sizing``, ``driver_clone`` or ``repeater``), whether a trial refused it or it was refused before one (no site nearer the driver pin is ``no_candidate``, a protected cell ``dont_touch``).

* Skew across stages. This move starts from a refusal of useful skew, so it is made within useful skew, right after the refused cell. When a cell tried alone for a whole group of capture registers is refused as a setup trade and, with that cell in the timers, a path that the group launches misses the setup guard band, the refusal names that path's endpoint. The named endpoints are the timing endpoints reached from the group's outputs through combinational cells whose worst path starts at a group register in some slow or typical scenario where their slack is under the guard band. The group and the registers of the named endpoints (at most 16 registers besides the group, each one allowed useful skew) are delayed as one candidate. On every clock leaf net, one cell of the refused cell's master takes the delayed registers' clock pins there, and no cell's estimated slow-corner delay may exceed the 350 ps of one skew cell. With the cells in the timers, every endpoint whose hold slack at a fast corner is under the hold guard band plus its margin and lower than before the cells needs delay, typically the delayed registers' inputs on the paths from their other launchers. Its chain is planned as in the hold phase, on its own branch first and otherwise spread along its hold path, under the hold phase's setup rule with the cells in place. The cells and the chains are then timed and charged for area as one candidate under the setup trial, in which hold may get no worse: no scenario's hold violation count may rise, and the hold TNS summed over the scenarios may not fall. The port-skew rule applies to every delayed register and the clock-slew rule to every cell. The candidate is refused with ``unfixable_hold`` as its trial reason when an endpoint gets no qualifying chain, or when the timers show hold worse with the chains in place. A group gets one such candidate at most, from its first refusal that names an endpoint, and a round times three at most.

An edit in the exclusion list of the round (see Rounds and acceptance) is not planned, and its endpoint keeps the reason ``regressed`` when no other move is kept.

Bound. Every setup endpoint that fails at a slow corner after the run gets a bound, computed by the tool from its last timers, the Liberty of the scenario's corner and the site map, on its worst path in its worst slow scenario (the slow scenario where its slack is lowest, the first by name on a tie):

* The least arrival is the launch clock arrival as it stands (the arrival at the path's first pin, the launch clock pin or an input port), plus the launch cell's clock-to-output and every cell's delay of the path, plus the delay of the shortest wire of each net of the path. The launch cell is the path's first cell when the path starts at its clock pin.
* A cell's delay is that of its Liberty arc from the path's input pin to its output pin, for the path's edge at the output, with the cell at the fastest size of its family (``cells.dont_use`` left out, and a dont-touch cell keeps its master), with its present load (the capacitance that the timer gives on its output net, pins and wire) and with the input slew that the stage before gives at its fastest size (that cell's output transition, which the wire leaves as it is). The fastest size is the one with the least delay at that slew and load, most often the largest, but not at a small load (``sg13g2_dfrbpq_2`` is about 15 ps slower than ``sg13g2_dfrbpq_1`` at 2 fF at the slow corner). Where Liberty has several such arcs, the largest delay and the largest transition count. A macro, and a cell whose Liberty has no such arc, keep their delay and output slew as timed, and the path's first pin keeps its slew.
* The shortest wire of a net runs from the path's load pin to the centre of the nearest site that is not taken (free or fill), as if the driver stood there. Its delay is the Elmore delay r L (c L / 2 + C), where L is the Manhattan distance, r = 2 ohm and c = 0.2 fF per um as for the planner's new nets, and C is the load pin's Liberty capacitance. A pin's place is that of Placement (the cell's centre, or the macro pin itself). An output port has no place, and its wire counts as zero.
* The most capture delay is the clock delay that the capture register could still take. It is the least of the terms below, never below zero, and the term that gives it is the bound's limit (on a tie, the first in this order). A term without a timed pin sets no limit.

  * ``skew_cell``: 350 ps (one skew cell) less what the tool has already put on the register's clock, that is the arrival at its clock pin less the arrival at the input of the first of the cells in front of that pin, one driving the next, that the change list inserted for useful skew or skew across stages (edits whose reason names skew). Both arrivals are taken in the bound's scenario, midway between the early and the late arrival as for port skew.
  * ``launched_paths``: the worst setup slack at the register's output pins at the slow and typical corners in every mode, less the setup guard band.
  * ``hold``: the worst hold slack at the register's input pins other than its clock at the fast corners, plus two of the shortest delay cells at the fast corner, as for useful skew.
  * ``port_skew``: for a port register, the port-skew limit less ``port_skew.guard_ps`` less the distance by which its clock arrives after the clock's mean arrival (negative when it arrives before), the least over every mode and corner. The shift of the mean by the move itself is not counted.

  The capture delay is zero (``fixed_clock``) at an endpoint that is no flip-flop's pin (such as an output port, a macro pin or a latch), at a dont-touch register and at a register whose worst path starts at an input port.
* The bound is the present required time (the endpoint's arrival on the worst path plus its slack) plus the most capture delay, less the least arrival. It is the best slack that the tool's moves could give the endpoint on its own, by this model. The removal of a buffer on the path, a clone that takes a driver's side loads and the smaller load of a shorter wire are not counted.

An endpoint whose bound, as reported to 0.1 ps, is below zero has the reason ``out_of_reach``, ahead of every other reason. Every other endpoint left is unresolved and keeps the reason that stopped the moves (``area_budget``, ``setup_trade``, ``clock_slew``, ``port_skew``, ``regressed``, ``round_limit`` or ``no_candidate``). The figures of each part and the term that limits the capture delay go with the violation in the report (see Outputs).

Hold. Each endpoint that fails hold in any scenario needs delay. The insertion points are the net branches along the failing hold path, from the launch register to the endpoint, including side inputs. A branch is split over its own physical loads only. The needed delay may be spread over several points of one path; a distribution qualifies when, at each point, the slow and typical setup slack in every mode covers the slow delay placed there plus the setup guard band. Chains are built from the buffers and delay cells, and the chain at each point must cover the need at every corner in every mode, because an SRAM's hold requirement grows faster from fast to slow than a delay cell does. A chain that drives a macro pin, or a pin whose slew limit is tighter than a delay cell's input, ends in the smallest buffer that meets 80% of that limit, placed beside the pin; a sharper slew would raise an SRAM's hold requirement. The choice is confirmed by the timers. A trial that lowers the total hold slack is refused (``no_candidate``). When it was a chain on an endpoint's own branch, the tool first reads the endpoint's hold slack with the chain in place: the planned delay of the chain plus the loss measured at the endpoint is delay that went missing, most likely a hold requirement that grew with the chain's sharper slew, which more delay overcomes. In the round's later passes that endpoint's need at each corner where it fails is raised by the largest such amount seen in the round, at most 300 ps (above the 250 ps that an SRAM's requirement moves over the slews allowed at its pins, see Budgets), so that the chain book offers a longer chain, at a macro pin delay cells ahead of the same buffer. The incremental route of a round can change the wire of a net that no edit touched, because every net with a pin near a new cell is routed again, and a hold path through such a net can lose more than the guard band (a 480 um net of the FFT lost 22 fF and 44 ps at the fast corner, which turned +24 ps into -20 ps at an SRAM enable pin). At the end of planning the tool therefore records every endpoint's hold slack under the guard band plus 100 ps as the timers see it, and after the round's extraction it compares the two. An endpoint's hold margin is the largest loss seen so far, at most 100 ps, and later rounds plan that endpoint to the guard band plus its margin. A macro input pin is planned with a margin of at least ``limits.macro_pin_hold_margin_ps`` from the first round on (the file holds the learned margins only), because a reroute moves an SRAM's hold further than a flip-flop's (see Budgets). The margins are written to ``rounds/N/hold_margins.json``. A violation is reported as unfixable only when no distribution qualifies; its proof gives the needed delay per corner, the best qualifying chain's slow delay, and the best setup slack over every insertion point per mode.

Placement. The site map marks each row site as free, fill or taken. Macros with their halos and hard blockages are taken. A new cell searches outward from its target point for a free run of sites, scored by distance and by the routing use of its GCell on Metal2 and Metal3. The radius counts from the nearest row site, because a pin on an SRAM lies a halo away from any row. A macro pin's target point is the pin itself, as the design dump gives it, not the macro's centre. A chosen site is reserved at once. Past the search limit the edit is dropped and the violation reported with reason ``no_room``.

Macros, clock-tree cells and dont-touch objects are never edited, apart from the electrical repair of clock nets, the useful-skew split of a clock leaf net and the port-balance chain in front of a clock-tree buffer above.

Rounds and acceptance
---------------------

Each round ends with an extraction and a judgement of the whole block against the final bars, relative to the start:

* counted hold violations (every scenario, as defined under Bars), plus remaining slew and capacitance violations (every corner);
* shortfall on the setup bars: for each mode, the slow-corner TNS still short of 80% recovery, and for each scenario, WNS worse than the start;
* area growth over the limit;
* router and antenna violations above the baseline's.

A round's hold violations are counted without those of the endpoints that the latest planning proved unfixable. That planning was done on the best round so far, and before a round is judged the best round is counted again with the same endpoints, so both sides of a comparison leave out the same ones. Rounds are ranked by these figures in that order (fewer violations first, then less setup shortfall, then smaller area, then fewer router and antenna violations). Where two rounds tie on all four, the rank goes on to the margins: the smaller remaining hold TNS summed over every scenario (a difference of 1 ps or less is a tie), then the smaller slow-corner setup TNS summed over the modes (within the TNS noise floor is a tie), then the smaller cell area (within 1 um2). A round that ties on everything ranks no better. A round is accepted when it ranks better than the best round so far; otherwise it is rejected, the change list is cut back to the best round's end, and its database is taken up again. When the round and the best round both meet every bar, closure's rank takes the place of the margins. The round ranks better when its slow-corner setup TNS summed over the modes is smaller by more than the TNS noise floor, or, with the two within the floor, when it has fewer failing setup endpoints at the slow corners, summed over the modes. Otherwise it is rejected. With ``run.stop_at_bars`` the margins' order above applies to such rounds too, and a round that meets every bar after a round that did is accepted, since a move of WNS or area alone is no reason to reject it.

The run stops when nothing is left to fix, two rounds in a row are rejected, the round limit is reached, or the next round would pass the time limit at the slowest round's pace. Nothing is left when a round planned no edit, or when the best round meets every bar and no setup endpoint fails there at a slow corner (with ``run.stop_at_bars``, as soon as the best round meets every bar). The report names the rule that stopped the run (``nothing_left``, ``rejected_twice``, ``round_limit``, ``time_limit`` or ``failed``).

After a judged round is rejected, its regressed paths are the worst paths, in the rejected round's timers, of the endpoints that fail there and whose slack is lower than in the best round by more than 1 ps (setup at the slow corners, hold in every scenario). Only the 200 endpoints that lost the most (a loss counted in full up to 200 ps) are taken, which keeps the step to seconds on a full-size block. An edit's reroute region is the box of the cell that it places, moves or resizes, grown by 10 sites on every side, because apply takes the wires of every net with a pin there. A cell pin counts at its cell's box and a macro pin at its own place. Clock nets are left out of the region test, since apply keeps their wires unless their pins change. Every edit of the rejected round whose region holds a pin of a net of a regressed path, or that changes such a net (its ``net``, its new net, the nets of its loads, or the nets of a removed buffer), goes to the exclusion list. No later round plans an edit with the same ``op`` and ``instance``, or the same ``op``, ``net`` and loads, as an edit on the list. The list lasts for the run. A round rejected by the placement check has no timers and adds nothing to it. Hold in the next round is planned with every margin learned so far, those of rejected rounds included, so a reroute loss at an endpoint that no edit touched is repaired there. The outputs are those of the best round, timed from its own extraction. Each accepted round keeps its database, SPEF and change-list length under ``rounds/N/``.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``design.odb``, ``design.v``, ``design.def``
     - the edited database, netlist and DEF
   * - ``spef/CORNER.spef``
     - the last accepted round's extraction
   * - ``changes.jsonl``
     - the change list
   * - ``report.md``, ``report.json``
     - every violation left, with its reason code and figures, and the round log
   * - ``rounds.json``
     - per round and scenario: WNS, TNS, hold and electrical counts, area, edits, time, accepted or rejected
   * - ``rounds/N/round.json``, ``rounds/N/trials.jsonl``, ``rounds/N/hold_margins.json``
     - each round's figures and score; one line per what-if trial (target, cells, reason, change of WNS, TNS, hold WNS and hold TNS per scenario) and per hold path that got no plan; the endpoints' hold margins after the round's extraction. An accepted round also keeps its database, SPEF and change list there
   * - ``rounds/N/excluded.json``
     - after a rejected round, the exclusion list so far: each edit left out of later plans, with the regressed net that put it there

A setup violation at a slow corner carries its endpoint's bound in ``report.json`` as ``bound``, in the report of ``fix`` and in that of ``analyze`` alike. The bound holds the scenario that it was computed in (``scenario``), the figures in ns to four places (``launch_clock``, ``launch``, ``cells``, ``wires``, ``least_arrival``, ``required``, ``capture_delay`` and ``slack``) and ``limit``, the term that limits the capture delay. The violation's ``group`` is the capture instance's name, or the port's name for an output port, with every bus index taken out. A bus index is each ``[N]`` (``\[N\]`` where the database escapes the brackets), and each ``_N_`` that ends the name or a level of it (before ``.`` or ``/``) behind other characters, taken out until none is left, so ``mem_reg_3__7_`` gives ``mem_reg`` and ``_24307_`` stays as it is. ``report.md`` gives one row per group and scenario with the count of the group's endpoints that fail there, their worst slack, their worst bound and the count of them out of reach.

Reason codes for a violation left:

.. list-table::
   :header-rows: 1

   * - code
     - meaning
   * - ``unfixable_hold``
     - no distribution of delay along the path meets setup; the proof figures are given
   * - ``no_room``
     - no free site within the search limit
   * - ``dont_touch``
     - every candidate touches a dont-touch, macro or SDC-named object; for an antenna violation, the net is dont-touch and apply removed the diodes that antenna repair put on it
   * - ``port_skew``
     - a useful-skew move for the endpoint was refused because it would take a port register past the port-skew limit; this reason is given ahead of the others but ``out_of_reach``, since the move was the planner's last resort
   * - ``clock_slew``
     - a move on the clock tree for the violation was refused because it would take a register clock pin over ``limits.clock_slew_ps``, or further over it, and no other move was kept; given ahead of every reason but ``port_skew`` and ``out_of_reach``
   * - ``port_buffer``
     - the only candidate left was the removal of a port buffer
   * - ``area_budget``
     - the area budget is spent
   * - ``setup_trade``
     - every candidate worsens another mode's TNS or a scenario's WNS
   * - ``round_limit``
     - the run stopped (round or time limit, two rounds rejected in a row, or a failed round) before the violation was planned
   * - ``regressed``
     - the edits for it were in a rejected round
   * - ``no_candidate``
     - no move of the tool's applies (for example a path inside a macro)
   * - ``out_of_reach``
     - a setup endpoint whose bound (see Bound under Planning) is negative: by that model no move of the tool's can make it meet; the bound's figures are given; given ahead of every other reason

Bars
----

Every bar is measured after extraction, in a fresh process, by other tools: signoff and a short OpenSTA script on signoff's own netlist and SPEF. Each block is judged three times: the start (the stock flow's final database), the baseline (``apply`` with an empty change list) and the result of ``fix``.

.. list-table::
   :header-rows: 1

   * - bar
     - figure
   * - hold, every mode and corner
     - 0 counted hold violations
   * - max transition and capacitance, every corner
     - 0 violations
   * - setup TNS at the slow corner, every mode
     - at least 80% of the start's TNS recovered
   * - setup WNS, every mode and corner
     - no worse than the start
   * - standard-cell area (no fill, no macros)
     - at most 3% over the start
   * - every other check
     - no worse than the baseline
   * - logic
     - the final netlist equal to the synthesized one; only sizes, buffers, cloned gates and swaps of like pins differ from the start

The counted hold violations of a mode and corner are its hold violations less those that the tool's report gives with reason ``unfixable_hold`` in that mode and corner, and never fewer than zero. The report gives that reason to every hold violation, in any scenario, of an endpoint that the last round's planning proved unfixable. The same count ranks the tool's rounds, fills the hold row of its own bar table and decides the hold bar of ``make bars``, through one function of the package (``counted_hold``).

Bars verdict
~~~~~~~~~~~~

``make bars BLOCK=ci|full`` (``scripts/bars.py``) decides every bar of a block from files that other tools wrote, and prints one table with a row for each bar and place: the start's, the baseline's and the result's figures and the verdict ``met``, ``not met`` or ``not run``. Below the table it lists each item found worse and then a last line with the count of bars met. For each variant (start, baseline, result) it reads:

* the judge's ``build/judge/fft-BLOCK-VARIANT/judge.json``;
* signoff's ``build/signoff/fft-BLOCK-VARIANT/report.json``;
* signoff's DRC report ``build/signoff/fft-BLOCK-VARIANT-drc/report.json``, where a DRC run was made;

and the tool's own ``build/eco/fft-BLOCK/result/report.json``.

.. list-table::
   :header-rows: 1

   * - bar
     - met when, on the result
   * - hold
     - in each mode and corner the counted hold violations, taken from the judge's hold count and the tool's report, are 0
   * - slew and capacitance
     - in each mode and corner the judge's slew and capacitance counts are 0
   * - setup TNS
     - in each mode the judge's TNS at corner ``slow`` is at most 20% of the start's in size (80% recovered); where the start has no negative TNS, the result has none either
   * - setup WNS
     - in each mode and corner the judge's WNS, clamped at zero as the planner counts it, is no lower than the start's
   * - area
     - signoff's ``cell_area_um2`` is at most 3% over the start's
   * - router and antenna
     - signoff's ``router_violations`` figure, and the figure of item ``nets`` of the ``antenna`` check, are no larger than the baseline's
   * - logic
     - signoff's ``equiv`` and ``frozen`` checks pass
   * - every other check
     - every other check of signoff's report is no worse than the baseline's, item by item
   * - DRC
     - the ``drc`` check of the DRC report is no worse than the baseline's, item by item

Items are matched by name. A failing item of the result is worse than its reference, the baseline's item, when the reference has no such item, when the reference passes it, or when both fail with different texts and the result's figure is worse. The figure is the leading number of the item's text, with the unit that follows it (``1.4472 ns`` in ``1.4472 ns (at most 0.5), ...``). A larger figure is worse, except that a figure whose unit is followed directly by ``(at least N)`` is a slack, and there a smaller one is worse. A passing item, or one that fails with the same text as its reference, is no worse.

A variant without a DRC report is shown as ``not run``, and the start's DRC report is shown but not judged. Where the baseline or the result has no DRC report, the DRC verdict is ``not run``. On a block that has a DRC deck configuration (``signoff/fft-BLOCK-decks.toml``, so far the full-size block only) this counts as a missed bar. The reduced block has no deck configuration and CI makes no DRC run on it, so its row reads ``not run, no bar here`` and counts neither way.

The exit status is 0 when every bar is met, and 1 when a bar is not met or, where DRC is a bar, not run. It is 2, with one line ``bars: error: FILE: FAULT`` on standard error and no table, when a file cannot be found or read, a figure, a check or a report section is missing, the judge did not complete every run, the three judges cover different modes and corners or have no corner ``slow``, a check or item has an unknown status, a check that is compared has status ``error`` (it could not run), an item of the reference is missing from the result, or a comparison needs a figure that an item's text does not lead with or figures in two different units.

Budgets
-------

Area. At the FFT block's standard-cell area of about 0.40 mm2, 3% is about 12,000 um2, or some 800 delay cells of 14.5 um2. The planner keeps a running total and holds a quarter back for the last round.

Guard bands. The judge and the tool extract with the same recipe, so the residual difference is the reroute of a round, which the next round sees. The hold guard band is 10 ps at least, since an endpoint left at +3 ps by the tool can fail at the judge after a neighbour's reroute. The setup guard band is 5 ps.

Macro-pin hold margin. The hold guard band and the macro-pin margin together must cover what a macro input pin's hold slack can lose between planning and the judge, at the scenario that the planner plans to the guard band plus the margin. For an SRAM pin that is the fast corner (668 of 673 pin-rounds on the decoder and every one on the FFT's second drop). Three figures go into the default:

* The tool's extraction against signoff's. ``calibrate`` on the FFT start found no hold difference in any scenario (0 ps), since the tool repeats signoff's recipe.
* The hold requirement's move with slew. In the kit's SRAM Liberty the requirement falls by 0.85 ps for each ps of data slew and rises by 0.16 ps (fast) to 0.26 ps (slow) for each ps of clock slew. The timers see this wherever they see the wire, so it is part of the losses below, and no margin should cover the 250 ps that it moves over the slews allowed at a new net.
* The loss between the end of planning and the round's extraction, from each round's ``hold_margins.json`` and traced pin by pin in "Hold losses at macro pins between planning and extraction". At the tightest scenario it reached 37.3 ps on the decoder (337 pin-rounds), 65.1 ps on the FFT's second drop (168 pin-rounds, 95th percentile 43.5 ps) and at most 51.2 ps on the first FFT start. Most of it is the timers' estimate of long nets that a round routes again: the net that a hold chain splits keeps its old route's detour and coupling in the estimate, and a chain's last net across two or three SRAMs extracts at 0.56 to 0.69 of its lumped estimate.

The margin is the extraction difference plus the largest loss, less the hold guard band: 0 + 65.1 - 10 = 55.1, so 56 ps. With 34 ps, the figure derived from the first FFT start alone, 8 of the second drop's 168 pin-rounds lost more than the guard band and the margin together. No bar was missed then, since those pins had slack to spare or a later round planned them with the learned loss.

Round time at full size (34,000 cells, measured on a machine shared with other runs): dump, extraction and timer loading 2 minutes; planning 5 minutes in the first round and 1 to 2 in later ones; apply with legalization, incremental routing, antenna passes and metal fill 16 to 18 minutes; extraction and timing 2 minutes. Two rounds and the first extraction fit the hour; a third runs only while the time limit allows. A release run sets the round limit to 7 and the time limit to 240 minutes, so that closure rounds go on past the hour and the round limit or the stop rule ends the run. Its fix time is reported against the hour.
