import importlib.util
import re
import shutil
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
spec = importlib.util.spec_from_file_location("prediction_cost", ROOT / "scripts" / "prediction_cost.py")
prediction_cost = importlib.util.module_from_spec(spec)
spec.loader.exec_module(prediction_cost)

MODEL = ROOT / "model" / "vbp_model.py"
CASES = ROOT / "tests" / "cases"


def model_at(folder, tables):
    folder.mkdir()
    for name in ("vbp_model.py", "gen_cases.py"):
        shutil.copy(ROOT / "model" / name, folder / name)
    path = folder / "vbp_model.py"
    text, count = re.subn(r"^NUM_TABLES = \d+$", f"NUM_TABLES = {tables}", path.read_text(), flags=re.M)
    assert count == 1
    path.write_text(text)
    return path


# REPLAY
def test_workload_trace_replays_with_fewer_final_than_tage_mispredictions():
    model, _ = prediction_cost.load_pair(MODEL, 0)
    values, records, steps = prediction_cost.read_cases(CASES, "workload")
    totals = prediction_cost.replay(model, values, records, steps, "workload")
    assert totals["branches"] > 5000
    assert 0 < totals["provided"] < totals["branches"]
    assert totals["final"] < totals["tage"]


def test_cases_of_another_table_count_fail(capsys):
    model, _ = prediction_cost.load_pair(MODEL, 0)
    values, records, steps = prediction_cost.read_cases(ROOT / "tests" / "cases_small", "workload")
    with pytest.raises(SystemExit):
        prediction_cost.replay(model, values, records, steps, "cases_small")
    assert "step records of 15 words, the model at N = 5 reads 17" in capsys.readouterr().out


def test_final_that_the_model_does_not_give_fails(tmp_path, capsys):
    for name in ("values.hex", "workload.steps.hex", "workload.trace.hex"):
        shutil.copy(CASES / name, tmp_path / name)
    trace = tmp_path / "workload.trace.hex"
    lines = trace.read_text().splitlines()
    number = next(i for i, line in enumerate(lines) if i and int(line.split()[3], 16) >> 13 & 1)
    words = lines[number].split()
    words[3] = f"{int(words[3], 16) ^ 1 << 4:016x}"
    lines[number] = " ".join(words)
    trace.write_text("\n".join(lines) + "\n")
    model, _ = prediction_cost.load_pair(MODEL, 0)
    with pytest.raises(SystemExit):
        prediction_cost.replay(model, *prediction_cost.read_cases(tmp_path, "workload"), "altered")
    assert f"record {number - 1} gives final" in capsys.readouterr().out


# LONGER RUN
def test_two_table_counts_load_side_by_side(tmp_path):
    five, five_generator = prediction_cost.load_pair(MODEL, 0)
    three, three_generator = prediction_cost.load_pair(model_at(tmp_path / "three", 3), 1)
    assert (five.NUM_TABLES, five_generator.NUM_TABLES, five_generator.STEP_WORDS) == (5, 5, 17)
    assert (three.NUM_TABLES, three_generator.NUM_TABLES, three_generator.STEP_WORDS) == (3, 3, 15)
    values, records, steps = prediction_cost.generated_run(three_generator, 500)
    assert three_generator.MEASURED_CYCLES == 3000
    totals = prediction_cost.replay(three, values, records, steps, "three tables")
    assert totals["branches"] > 1000


def test_table_lists_each_run_twice(capsys):
    prediction_cost.main(["--cycles", "200", "--run", "1.0", str(MODEL), str(CASES)])
    lines = capsys.readouterr().out.splitlines()
    assert lines[1].split()[:3] == ["Release", "N", "Trace"]
    assert [line.split()[:3] for line in lines[2:]] == [["1.0", "5", "workload"], ["1.0", "5", "longer"]]
