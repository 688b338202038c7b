import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "baguio_pkg.sv"

SHARED = [
    "Z", "ROWS", "COLS", "PAYLOAD_COLS", "BEATS", "LLRS_PER_BEAT",
    "RETIRE_DELAY", "UNLOAD_RESERVE", "DEADLINE_OFFSET", "WINDOW_CYCLES", "PAYLOAD_WORDS",
    "CAP_LAST_DELAY", "BF_LAG", "BF_MAX_ITER", "BF_T0", "BF_ITER", "PREDECODE_HOLD",
    "LOAD_CYCLES", "MAX_ITER", "LLR_SLOTS", "ROB_SLOTS",
]

# values the model is written for; the rest are taken from the package as they are
FIXED = {
    "Z": 128, "ROWS": 21, "COLS": 135, "PAYLOAD_COLS": 114, "BEATS": 480, "LLRS_PER_BEAT": 36,
    "RETIRE_DELAY": 15360, "UNLOAD_RESERVE": 320, "DEADLINE_OFFSET": 15040,
    "WINDOW_CYCLES": 480, "PAYLOAD_WORDS": 456, "BF_LAG": 4, "BF_MAX_ITER": 4,
    "LOAD_CYCLES": 1000, "MAX_ITER": 8, "LLR_SLOTS": 4, "ROB_SLOTS": 8,
}

# the model's own margins around events whose exact cycle is left open
CONFIG_SETTLE = 200
COUNTER_LATENCY = 110


def package_values(path=PACKAGE):
    values = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    for name, expression in pattern.findall(Path(path).read_text()):
        values[name] = int(eval(expression, {}, dict(values)))
    return values


def load(path=PACKAGE):
    values = package_values(path)
    missing = [name for name in SHARED if name not in values]
    wrong = [f"{name} = {values[name]}, the model needs {FIXED[name]}"
             for name in FIXED if name in values and values[name] != FIXED[name]]
    if missing or wrong:
        raise SystemExit(f"{path}: " + "; ".join([f"{name} missing" for name in missing] + wrong))
    if values["BF_T0"] + values["BF_MAX_ITER"] * values["BF_ITER"] + values["PAYLOAD_COLS"] > values["PREDECODE_HOLD"]:
        raise SystemExit(f"{path}: BF_T0 and BF_ITER leave no time for the transfer within PREDECODE_HOLD")
    return {name: values[name] for name in SHARED}


globals().update(load())
