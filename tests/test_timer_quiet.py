import pytest

from conftest import CASES, THREADS, Case, run_openroad, write_config

# Row 4 of the quiet_chain case is left to fill: R0, from x = 2400
FREE_ROW_Y = 18900
KINDS = ("slew", "cap", "fanout")


def resize(instance, master):
    return {"op": "resize", "instance": instance, "master": master}


def free_site(index):
    return [2400 + index * 480, FREE_ROW_Y, "R0"]


def marks(violations):
    return {(item["pin"], item["kind"]) for item in violations}


def on_net(violations, net):
    return [item for item in violations if item["net"] == net]


def kind_counts(pairs):
    return {f"{kind}_count": sum(1 for _, found in pairs if found == kind) for kind in KINDS}


def corner_scenario(timers, corner):
    return next(scenario for scenario in timers.scenarios if scenario.corner == corner)


# CASE AND TIMERS

@pytest.fixture(scope="module")
def chain(kit, tmp_path_factory):
    directory = tmp_path_factory.mktemp("quiet-chain")
    odb = directory / "quiet_chain.odb"
    run_openroad(CASES / "build.tcl", directory, {
        "CASE_LEFS": " ".join(str(path) for path in kit.lefs),
        "CASE_VERILOG": str(CASES / "quiet_chain.v"),
        "CASE_TOP": "quiet_chain",
        "CASE_DEF": str(CASES / "quiet_chain.def"),
        "CASE_ROUTE": "1",
        "CASE_FILL": "1",
        "CASE_ODB": str(odb),
        "CASE_THREADS": str(THREADS),
    }, log_name="build.log")
    violations = (directory / "quiet_chain.odb.drc").read_text().count("violation type")
    assert violations == 0, f"quiet_chain has {violations} routing violations at the start"
    return Case("quiet_chain", "quiet_chain", directory, odb, CASES / "quiet_chain.v", CASES)


def chain_config(chain, kit, directory, *sdc_names):
    from sambalpuri_eco.config import load_config

    modes = [{"name": "func", "sdc": [CASES / name for name in sdc_names]}]
    return load_config(write_config(directory / "eco.toml", chain, kit, directory / "out", modes=modes))


@pytest.fixture(scope="module")
def chain_spefs(chain, kit, tmp_path_factory):
    from sambalpuri_eco.extract import extract

    directory = tmp_path_factory.mktemp("quiet-spef")
    return extract(chain_config(chain, kit, directory, "quiet_chain_func.sdc"), chain.odb, directory / "spef")


def open_timers(chain, kit, spefs, directory, *sdc_names):
    from sambalpuri_eco.timer import TimerPool

    config = chain_config(chain, kit, directory, *sdc_names)
    return TimerPool(config, chain.odb, spefs, directory / "work")


@pytest.fixture(scope="module")
def timers(chain, kit, chain_spefs, tmp_path_factory):
    pool = open_timers(chain, kit, chain_spefs, tmp_path_factory.mktemp("quiet-timers"), "quiet_chain_func.sdc")
    yield pool
    pool.close()


@pytest.fixture(scope="module")
def limited_timers(chain, kit, chain_spefs, tmp_path_factory):
    pool = open_timers(chain, kit, chain_spefs, tmp_path_factory.mktemp("quiet-limited"),
                       "quiet_chain_func.sdc", "quiet_chain_limits.sdc")
    yield pool
    pool.close()


@pytest.fixture
def fresh_timers(chain, kit, chain_spefs, tmp_path):
    pool = open_timers(chain, kit, chain_spefs, tmp_path, "quiet_chain_func.sdc")
    yield pool
    pool.close()


# QUIET EDITS

@pytest.mark.openroad
def test_quiet_edit_is_made_and_quiet_undo_restores_the_start(timers):
    before = timers.summaries()

    assert timers.try_edit(resize("xbuf", "sg13g2_buf_4"), summarize=False) is None
    edited = timers.summaries()

    for scenario in timers.scenarios:
        assert edited[scenario]["wns"] > before[scenario]["wns"]
        assert edited[scenario]["cap_count"] == before[scenario]["cap_count"] - 1

    assert timers.undo(summarize=False) is None
    assert timers.summaries() == before


@pytest.mark.openroad
def test_quiet_replies_carry_no_summary(timers):
    before = timers.summaries()

    edit = dict(resize("wbuf", "sg13g2_buf_1"), cmd="edit", quiet=True)
    edit_replies = timers.ask(edit)
    undo_replies = timers.ask({"cmd": "undo", "quiet": True})

    for scenario in timers.scenarios:
        assert edit_replies[scenario] == {"ok": True, "quiet": True}
        assert undo_replies[scenario] == {"ok": True, "quiet": True}
    assert timers.summaries() == before


@pytest.mark.openroad
def test_quiet_edits_stack_and_undo_last_first(timers):
    before = timers.summaries()

    timers.try_edit(resize("xbuf", "sg13g2_buf_4"), summarize=False)
    first = timers.summaries()
    timers.try_edit(resize("wbuf", "sg13g2_buf_1"), summarize=False)
    second = timers.summaries()
    assert second != first

    timers.undo(summarize=False)
    assert timers.summaries() == first
    timers.undo(summarize=False)
    assert timers.summaries() == before


# INCREMENTAL COUNTS

@pytest.mark.openroad
def test_summary_after_quiet_edits_equals_a_whole_count(timers):
    start = timers.summaries()
    edits = [
        resize("xbuf", "sg13g2_buf_2"),
        {"op": "insert_buffer", "net": "n1", "loads": ["i2/A"], "master": "sg13g2_buf_2",
         "instance": "eco_quiet_1", "new_net": "eco_quiet_net_1", "site": free_site(50)},
        resize("drv", "sg13g2_buf_1"),
        {"op": "remove_buffer", "instance": "rep"},
    ]

    for edit in edits[:-1]:
        timers.try_edit(edit, summarize=False)
    last = timers.try_edit(edits[-1])
    assert last == timers.summaries()

    # Premise: the quiet edits cleared x and the last one merged rep's loads
    # onto qb, so a count that forgot the quiet edits would differ.
    for scenario, violations in timers.electrical().items():
        found = marks(violations)
        assert ("xbuf/X", "cap") not in found
        assert ("srb/Q", "fanout") in found
        assert last[scenario] != start[scenario]

    for _ in edits[1:]:
        timers.undo(summarize=False)
    undone = timers.undo()
    assert undone == timers.summaries()
    assert undone == start


@pytest.mark.openroad
def test_edit_summary_counts_a_new_violation(timers):
    before = timers.summaries()
    before_marks = {scenario: marks(violations) for scenario, violations in timers.electrical().items()}

    made = timers.try_edit(resize("wbuf", "sg13g2_buf_1"))
    made_marks = {scenario: marks(violations) for scenario, violations in timers.electrical().items()}

    for scenario in timers.scenarios:
        added = made_marks[scenario] - before_marks[scenario]
        assert ("wbuf/X", "cap") in added
        assert {pin for pin, _ in added} == {"wbuf/X"}
        assert made_marks[scenario] >= before_marks[scenario]
        for key, count in kind_counts(added).items():
            assert made[scenario][key] == before[scenario][key] + count
    assert ("wbuf/X", "slew") in made_marks[corner_scenario(timers, "slow")]

    assert timers.undo() == before


@pytest.mark.openroad
def test_edit_summary_drops_a_cleared_violation(timers):
    before = timers.summaries()
    before_marks = {scenario: marks(violations) for scenario, violations in timers.electrical().items()}

    cleared = timers.try_edit(resize("xbuf", "sg13g2_buf_4"))
    cleared_marks = {scenario: marks(violations) for scenario, violations in timers.electrical().items()}

    for scenario in timers.scenarios:
        removed = before_marks[scenario] - cleared_marks[scenario]
        assert ("xbuf/X", "cap") in removed
        assert cleared_marks[scenario] <= before_marks[scenario]
        for key, count in kind_counts(removed).items():
            assert cleared[scenario][key] == before[scenario][key] - count
    assert ("xbuf/X", "slew") in before_marks[corner_scenario(timers, "slow")]

    assert timers.undo() == before


@pytest.mark.openroad
def test_edit_summary_counts_the_fanout_of_merged_loads(timers):
    before = timers.summaries()

    merged = timers.try_edit({"op": "remove_buffer", "instance": "rep"})
    violations = timers.electrical()

    for scenario in timers.scenarios:
        assert merged[scenario]["fanout_count"] == before[scenario]["fanout_count"] + 1
        assert ("srb/Q", "fanout") in marks(violations[scenario])

    assert timers.undo() == before


# DOCUMENTED LIMIT

@pytest.mark.openroad
def test_slew_two_cells_downstream_waits_for_the_next_summary(limited_timers):
    timers = limited_timers
    slow = corner_scenario(timers, "slow")
    before = timers.summaries()
    start = timers.electrical()
    assert not on_net(start[slow], "n1") and not on_net(start[slow], "y")

    # drv drives n0; n1 is one cell further (i1) and y two (i1, i2).
    quick = timers.try_edit(resize("drv", "sg13g2_buf_1"))
    violations = timers.electrical()
    whole = timers.summaries()

    assert marks(on_net(violations[slow], "n1")) == {("i1/Y", "slew"), ("i2/A", "slew")}
    assert {pin for pin, _ in marks(on_net(violations[slow], "y"))} >= {"i2/Y", "snk/D"}
    for scenario in timers.scenarios:
        late = len(on_net(violations[scenario], "y"))
        assert quick[scenario]["slew_count"] == whole[scenario]["slew_count"] - late
        assert {**quick[scenario], "slew_count": None} == {**whole[scenario], "slew_count": None}

    # The count on y is carried over through the undo as well, until the
    # next summary request counts the whole design again.
    undone = timers.undo()
    assert timers.summaries() == before
    for scenario in timers.scenarios:
        late = len(on_net(violations[scenario], "y"))
        assert undone[scenario]["slew_count"] == before[scenario]["slew_count"] + late


@pytest.mark.openroad
def test_port_on_a_changed_net_is_counted_again(limited_timers):
    timers = limited_timers
    before = timers.summaries()
    start = timers.electrical()

    # Port w is over the design's slew limit before and after the resize,
    # and w drives nothing, so nothing lies beyond the counted region.
    quick = timers.try_edit(resize("wbuf", "sg13g2_buf_16"))
    violations = timers.electrical()
    whole = timers.summaries()
    timers.undo(summarize=False)

    assert timers.summaries() == before
    for scenario in timers.scenarios:
        assert ("w", "slew") in marks(start[scenario]) & marks(violations[scenario])
        assert quick[scenario] == whole[scenario]


# REFUSED REQUESTS

@pytest.mark.openroad
def test_undo_with_nothing_stacked_is_refused(fresh_timers):
    from sambalpuri_eco.errors import ToolError

    timers = fresh_timers
    before = timers.summaries()

    with pytest.raises(ToolError):
        timers.undo()
    with pytest.raises(ToolError):
        timers.undo(summarize=False)
    for reply in timers.ask({"cmd": "undo", "quiet": True}).values():
        assert reply["ok"] is False
        assert reply["error"]
    assert timers.summaries() == before

    # Undo stops at the last kept edit.
    timers.try_edit(resize("xbuf", "sg13g2_buf_4"), summarize=False)
    timers.keep()
    kept = timers.summaries()
    with pytest.raises(ToolError):
        timers.undo(summarize=False)
    assert timers.summaries() == kept
    assert kept != before


@pytest.mark.openroad
def test_refused_quiet_edit_leaves_nothing_behind(fresh_timers):
    from sambalpuri_eco.errors import ToolError
    from sambalpuri_eco.timer import EditRefused

    timers = fresh_timers
    before = timers.summaries()

    with pytest.raises(EditRefused):
        timers.try_edit(resize("xbuf", "sg13g2_buf_none"), summarize=False)
    with pytest.raises(EditRefused):
        timers.try_edit({"op": "remove_buffer", "instance": "wbuf"}, summarize=False)

    assert timers.summaries() == before
    with pytest.raises(ToolError):
        timers.undo(summarize=False)
