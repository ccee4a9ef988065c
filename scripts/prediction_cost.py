import argparse
import importlib.util
import sys
from pathlib import Path

STEP_START = 1
STEP_PLAY = 2
STEP_CONFIG = 3
STEP_END = 0


def fail(message):
    print(f"PREDICTION COST FAIL: {message}")
    sys.exit(1)


# LOADING
# Each model is loaded by path under a name of its own, so two table counts live side by side. The generator
# beside it imports vbp_model by name, which is pointed at that model while the generator loads.
def load(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def load_pair(model_path, number):
    model_path = Path(model_path)
    if not model_path.is_file():
        fail(f"{model_path} is missing")
    model = load(model_path, f"cost_model_{number}")
    generator_path = model_path.parent / "gen_cases.py"
    if not generator_path.is_file():
        fail(f"{generator_path} is missing")
    saved_module = sys.modules.get("vbp_model")
    saved_path = list(sys.path)
    sys.modules["vbp_model"] = model
    try:
        generator = load(generator_path, f"cost_generator_{number}")
    finally:
        sys.path[:] = saved_path
        if saved_module is None:
            del sys.modules["vbp_model"]
        else:
            sys.modules["vbp_model"] = saved_module
    return model, generator


# CASE FILES
def read_hex(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return [[int(word, 16) for word in line.split()] for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("//")]


def read_cases(folder, test):
    folder = Path(folder)
    values = [row[0] for row in read_hex(folder / "values.hex")]
    records = [tuple(row) for row in read_hex(folder / f"{test}.trace.hex")]
    steps = read_hex(folder / f"{test}.steps.hex")
    return values, records, steps


# REPLAY
# The records are played into the model as the generator made them, and every final output must match the
# one that the record holds, so data made at another table count or rule stops here.
def decode(model, record, values, enable, seeds):
    fetch_word, value_word, retire_word, control = record
    inputs = model.Inputs(rst_n=control >> 26 & 1, enable=enable, seeds=seeds)
    if fetch_word >> 63:
        inputs.fetch_valid = 1
        inputs.fetch_id = fetch_word >> 56 & 0x7F
        inputs.fetch_br_valid = fetch_word >> 54 & 3
        inputs.fetch_br_offset0 = fetch_word >> 48 & 0x3F
        inputs.fetch_br_offset1 = fetch_word >> 42 & 0x3F
        inputs.fetch_addr = fetch_word & ((1 << 42) - 1)
    inputs.tage_valid = value_word >> 63 & 1
    inputs.tage_taken = value_word >> 61 & 3
    inputs.value_load_valid = value_word >> 58 & 7
    inputs.value_cmp_valid = value_word >> 56 & 3
    index = [value_word >> (48 - 8 * position) & 0xFF for position in range(7)]
    inputs.value_load = tuple(values[i] for i in index[:3])
    inputs.value_cmp_a = (values[index[3]], values[index[5]])
    inputs.value_cmp_b = (values[index[4]], values[index[6]])
    if retire_word >> 63:
        inputs.retire_valid = 1
        inputs.retire_id = retire_word >> 56 & 0x7F
        inputs.retire_br_valid = retire_word >> 54 & 3
        inputs.retire_br_offset0 = retire_word >> 48 & 0x3F
        inputs.retire_br_offset1 = retire_word >> 42 & 0x3F
        inputs.retire_addr = retire_word & ((1 << 42) - 1)
    inputs.retire_tage_taken = control >> 14 & 3
    inputs.retire_taken = control >> 16 & 3
    inputs.flush_valid = control >> 25 & 1
    inputs.flush_id = control >> 18 & 0x7F
    return inputs


def pack_final(outputs):
    return (outputs.final_valid << 13 | outputs.final_id << 6 | outputs.final_taken << 4
            | outputs.final_override << 2 | outputs.final_confident)


def replay(model_module, values, records, steps, where):
    tables = model_module.NUM_TABLES
    words = 12 + tables
    bad = [len(step) for step in steps if len(step) != words]
    if bad:
        fail(f"{where}: step records of {bad[0]} words, the model at N = {tables} reads {words}")

    totals = {"branches": 0, "provided": 0, "tage": 0, "vbp": 0, "final": 0}
    model = None
    enable = 0
    seeds = ()
    pending = {}
    for step in steps:
        kind = step[0]
        if kind == STEP_END:
            break
        if kind in (STEP_START, STEP_CONFIG):
            enable = step[1]
            seeds = tuple(step[2:2 + tables])
            if kind == STEP_START:
                model = model_module.VbpModel()
                pending = {}
            continue
        if kind != STEP_PLAY or model is None:
            fail(f"{where}: step kind {kind} is not a plain run")
        start = step[2 + tables]
        length = step[3 + tables]
        for number in range(start, start + length):
            record = records[number]
            inputs = decode(model_module, record, values, enable, seeds)

            # Provider and counter of the block that reaches its final in this step
            for block in model.blocks:
                if model.cycle - block.fetch_cycle == 4 and not block.killed:
                    tage = inputs.tage_valid * inputs.tage_taken
                    vbp = provided = 0
                    for b in range(2):
                        if block.provider[b] and not block.redirect:
                            provided |= 1 << b
                            vbp |= (block.counter[b] >> 2) << b
                        else:
                            vbp |= (tage >> b & 1) << b
                    pending[block.slot] = {"tage": tage, "vbp": vbp, "provided": provided, "final": None}

            outputs = model.step(inputs)
            if pack_final(outputs) != record[3] & 0x3FFF:
                fail(f"{where}: record {number} gives final {pack_final(outputs):04x}, the case holds "
                     f"{record[3] & 0x3FFF:04x}")
            if outputs.final_valid and outputs.final_id in pending:
                pending[outputs.final_id]["final"] = outputs.final_taken

            # Count each valid branch of a retired block against its resolved direction
            if inputs.retire_valid:
                block = pending.pop(inputs.retire_id, None)
                if block is None or block["final"] is None:
                    fail(f"{where}: record {number} retires slot {inputs.retire_id}, which has no final")
                for b in range(2):
                    if not inputs.retire_br_valid >> b & 1:
                        continue
                    taken = inputs.retire_taken >> b & 1
                    totals["branches"] += 1
                    totals["provided"] += block["provided"] >> b & 1
                    for name in ("tage", "vbp", "final"):
                        totals[name] += (block[name] >> b & 1) != taken
    if not totals["branches"]:
        fail(f"{where}: no conditional branch retired")
    return totals


# LONGER RUN
# The workload generator itself, with a longer measured part. Its random seed is fixed in the generator.
def generated_run(generator, measured_cycles):
    saved = generator.MEASURED_CYCLES
    generator.MEASURED_CYCLES = measured_cycles
    try:
        scenario = generator.workload()
    finally:
        generator.MEASURED_CYCLES = saved
    return generator.VALUE_POOL, scenario.records, scenario.steps


def row(label, tables, trace, cycles, totals):
    branches = totals["branches"]
    return [label, str(tables), trace, str(cycles), str(branches), f"{100 * totals['provided'] / branches:.1f}",
            *(f"{1000 * totals[name] / branches:.1f}" for name in ("tage", "vbp", "final"))]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "MODEL", "CASES"),
                        help="a release label, its model file and the case folder made with that model")
    parser.add_argument("--cycles", type=int, default=60000, help="measured cycles of the longer run")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText list-table")
    arguments = parser.parse_args(argv)

    rows = []
    for number, (label, model_path, cases) in enumerate(arguments.run):
        model, generator = load_pair(model_path, number)
        if generator.NUM_TABLES != model.NUM_TABLES:
            fail(f"{model_path}: the generator beside it is at N = {generator.NUM_TABLES}")
        values, records, steps = read_cases(cases, "workload")
        totals = replay(model, values, records, steps, f"{cases}/workload")
        rows.append(row(label, model.NUM_TABLES, "workload", len(records), totals))
        values, records, steps = generated_run(generator, arguments.cycles)
        totals = replay(model, values, records, steps, f"{model_path} longer run")
        rows.append(row(label, model.NUM_TABLES, "longer run", len(records), totals))

    header = ["Release", "N", "Trace", "Cycles", "Branches", "Provided (%)", "TAGE", "VBP", "Final"]
    if arguments.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for cells in [header] + rows:
            print(f"   * - {cells[0]}")
            for cell in cells[1:]:
                print(f"     - {cell}")
        return
    print("PREDICTION COST mispredictions per 1,000 conditional branches")
    widths = [max(len(cells[column]) for cells in [header] + rows) for column in range(len(header))]
    for cells in [header] + rows:
        print("  ".join(cell.ljust(width) if column < 3 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(cells, widths))))


if __name__ == "__main__":
    main()
