# Planted faults

`scripts/faults.py draw` draws lines from the tool (`sambalpuri_eco/`) and the constraints (`blocks/fft/sdc/`) and picks each line's fault from a fixed list of operators (comparison, negated condition, constant, boolean, dropped statement, dropped constraint). `scripts/faults.py run` plants each active row in its own copy of the project, runs the row's check there and on a clean copy, and fails unless the clean copy passes and the faulted one fails. The rows are in `tests/faults/table.toml`. A row finds its line again by its text, or by the closest line in the file when the line has been rewritten.

Flow-setting lines are not in the draw: a fault there needs the reduced flow to run again in its own copy (about ten minutes), which CI cannot afford beside the clean run.

## First draw

F01 to F04 were drawn, given checks and run in the same sitting, before the table was first committed.

| row | line | fault | check | result |
|---|---|---|---|---|
| F01 | `config.py`: `base = path.parent.resolve()` | dropped | `tests/test_inputs.py` | caught (the non-OpenROAD subset alone missed it; the whole file catches it) |
| F02 | `plan/context.py`: `if record.is_macro or record.is_fill:` | `or` to `and` | planner, site and clock-repair tests | missed; judged equivalent (see the table's note) and F05 drawn |
| F03 | `plan/context.py`: electrical keep rule | `and` to `or` | planner and clock-repair tests | caught |
| F04 | `fft_func.sdc`: `set_false_path -hold` from clk to hclk | constraint dropped | first signoff `--early`, then the whole run's constrained, exceptions and sdc checks | missed by signoff, which does not look for the hold side of a bounded crossing; caught by `scripts/check_crossings.sh`, which times the crossing's hold paths in OpenSTA |
| F05 | `plan/delays.py`: `body = _group_body(...)` | dropped | `tests/test_planner.py` | caught |
