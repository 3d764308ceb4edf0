import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "drc_counts.py"


# REPORTS
def category(rule):
    name, children = rule if isinstance(rule, tuple) else (rule, [])
    inner = "".join(category(child) for child in children)
    return (f"<category><name>{name}</name><description>{name}</description>"
            f"<categories>{inner}</categories></category>")


def marker(path):
    return (f"<item><tags/><category>{path}</category><cell>top</cell><visited>false</visited>"
            f"<multiplicity>1</multiplicity><comment/><image/><values/></item>")


def report_text(rules, markers, root="report-database"):
    categories = "".join(category(rule) for rule in rules)
    items = "".join(marker(path) for path, count in markers.items() for _ in range(count))
    return (f'<?xml version="1.0" encoding="utf-8"?>\n<{root}>'
            f"<description>DRC Run Report</description><top-cell>top</top-cell><tags></tags>"
            f"<categories>{categories}</categories>"
            f"<cells><cell><name>top</name><variant/><layout-name/><references></references></cell></cells>"
            f"<items>{items}</items></{root}>\n")


def write_report(folder, name, rules, markers):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / name).write_text(report_text(rules, markers))


def run(baseline, result):
    return subprocess.run([sys.executable, str(SCRIPT), str(baseline), str(result)],
                          capture_output=True, text=True, timeout=60)


def last_line(output):
    return output.rstrip("\n").splitlines()[-1]


RULES = ["AFil.g", "M1.j", "M2.j"]


# COMPARISON
def test_equal_counts_pass(tmp_path):
    for side in ("baseline", "result"):
        write_report(tmp_path / side, "main.lyrdb", RULES, {"'M1.j'": 2, "'M2.j'": 1})

    completed = run(tmp_path / "baseline", tmp_path / "result")

    assert completed.returncode == 0, completed.stderr
    assert completed.stderr == ""
    lines = completed.stdout.splitlines()
    assert "| M1.j | 2 | 2 |" in lines
    assert "| M2.j | 1 | 1 |" in lines
    assert not any(line.startswith("| AFil.g ") for line in lines)
    assert last_line(completed.stdout) == "3 rules, 3 markers on the baseline and 3 on the result; worse: none"


def test_more_markers_on_result_fail(tmp_path):
    write_report(tmp_path / "baseline", "main.lyrdb", RULES, {"'M1.j'": 2, "'M2.j'": 1})
    write_report(tmp_path / "result", "main.lyrdb", RULES, {"'M1.j'": 2, "'M2.j'": 4})

    completed = run(tmp_path / "baseline", tmp_path / "result")

    assert completed.returncode == 1, completed.stderr
    assert "| M2.j | 1 | 4 |" in completed.stdout.splitlines()
    assert last_line(completed.stdout).endswith("worse: M2.j")


def test_fewer_markers_on_result_pass(tmp_path):
    write_report(tmp_path / "baseline", "main.lyrdb", RULES, {"'M1.j'": 3, "'AFil.g'": 1})
    write_report(tmp_path / "result", "main.lyrdb", RULES, {"'M1.j'": 1})

    completed = run(tmp_path / "baseline", tmp_path / "result")

    assert completed.returncode == 0, completed.stderr
    lines = completed.stdout.splitlines()
    assert "| M1.j | 3 | 1 |" in lines
    assert "| AFil.g | 1 | 0 |" in lines
    assert last_line(completed.stdout).endswith("worse: none")


def test_rule_only_on_result_fail(tmp_path):
    write_report(tmp_path / "baseline", "main.lyrdb", RULES, {"'M1.j'": 1})
    write_report(tmp_path / "result", "main.lyrdb", RULES + ["Slt.i_M1"], {"'M1.j'": 1, "'Slt.i_M1'": 1})

    completed = run(tmp_path / "baseline", tmp_path / "result")

    assert completed.returncode == 1, completed.stderr
    assert "| Slt.i_M1 | 0 | 1 |" in completed.stdout.splitlines()
    assert last_line(completed.stdout).endswith("worse: Slt.i_M1")


def test_counts_summed_over_reports(tmp_path):
    write_report(tmp_path / "baseline", "main.lyrdb", ["M1.j"], {"'M1.j'": 1})
    write_report(tmp_path / "baseline", "density.lyrdb", ["AFil.g", "M1.j"], {"'M1.j'": 2, "'AFil.g'": 1})
    write_report(tmp_path / "result", "main.lyrdb", ["AFil.g", "M1.j"], {"'M1.j'": 3, "'AFil.g'": 1})

    completed = run(tmp_path / "baseline", tmp_path / "result")

    assert completed.returncode == 0, completed.stderr
    assert "| M1.j | 3 | 3 |" in completed.stdout.splitlines()
    assert last_line(completed.stdout).startswith("2 rules, 4 markers on the baseline and 4 on the result")


# KLayout joins the names of nested categories with dots and quotes each name
# that holds a dot on its own, as in density.'M1.j' (KLayout 0.30.8).
@pytest.mark.parametrize("child, path", [("plain", "density.plain"), ("M1.j", "density.'M1.j'")])
def test_nested_category(tmp_path, child, path):
    rules = [("density", [child]), "M2.j"]
    write_report(tmp_path / "baseline", "density.lyrdb", rules, {path: 1})
    write_report(tmp_path / "result", "density.lyrdb", rules, {path: 2})

    completed = run(tmp_path / "baseline", tmp_path / "result")

    assert completed.returncode == 1, completed.stderr
    assert f"| density.{child} | 1 | 2 |" in completed.stdout.splitlines()
    assert last_line(completed.stdout).endswith(f"worse: density.{child}")


# BAD INPUT
def missing_folder(folder):
    return folder / "missing"


def folder_without_reports(folder):
    folder.mkdir()
    (folder / "main.log").write_text("no report written\n")
    return folder


def unreadable_report(folder):
    (folder / "density.lyrdb").mkdir(parents=True)
    return folder


def malformed_report(folder):
    (folder / "density.lyrdb").write_text(report_text(RULES, {"'M1.j'": 1})[:300])
    return folder


def empty_report(folder):
    (folder / "density.lyrdb").write_text("")
    return folder


def other_database(folder):
    (folder / "density.lyrdb").write_text(report_text(RULES, {"'M1.j'": 1}, root="marker-database"))
    return folder


def no_categories(folder):
    text = report_text([], {}).replace("<categories></categories>", "")
    (folder / "density.lyrdb").write_text(text)
    return folder


def no_items(folder):
    text = report_text(RULES, {}).replace("<items></items>", "")
    (folder / "density.lyrdb").write_text(text)
    return folder


def category_without_name(folder):
    text = report_text(RULES, {"'M1.j'": 1}).replace("<name>M2.j</name>", "")
    (folder / "density.lyrdb").write_text(text)
    return folder


def unknown_rule(folder):
    write_report(folder, "density.lyrdb", RULES, {"'M1.j'": 1, "'M3.j'": 1})
    return folder


BAD_INPUTS = [missing_folder, folder_without_reports, unreadable_report, malformed_report, empty_report,
              other_database, no_categories, no_items, category_without_name, unknown_rule]


@pytest.mark.parametrize("side", ["baseline", "result"])
@pytest.mark.parametrize("bad_input", BAD_INPUTS, ids=[bad.__name__ for bad in BAD_INPUTS])
def test_bad_input_error(tmp_path, side, bad_input):
    folders = {}
    for name in ("baseline", "result"):
        folder = tmp_path / name
        if name == side:
            # Place a good report beside the bad one to check that one bad file is enough.
            if bad_input not in (missing_folder, folder_without_reports):
                write_report(folder, "main.lyrdb", RULES, {"'M1.j'": 1})
            folders[name] = bad_input(folder)
        else:
            write_report(folder, "main.lyrdb", RULES, {"'M1.j'": 1})
            folders[name] = folder

    completed = run(folders["baseline"], folders["result"])

    assert completed.returncode == 2, completed.stderr
    assert completed.stdout == ""
    errors = completed.stderr.splitlines()
    assert len(errors) == 1, completed.stderr
    assert errors[0].startswith("drc_counts: error: ")
