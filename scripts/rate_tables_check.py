import argparse
import re
import sys


# The model's cost tables against the rows that the calibration run printed
def model_tables(path):
    text = open(path).read()
    tables = {}
    for name, key in (("rate_cost_predict", "C_p"), ("rate_cost_transform", "C_t")):
        match = re.search(name + r"\s*\[4\]\[9\]\s*=\s*'\{(.*?)\};", text, re.S)
        if not match:
            raise ValueError(f"{path}: no table {name}")
        rows = re.findall(r"'\{([^{}]*)\}", match.group(1))
        if len(rows) != 4:
            raise ValueError(f"{path}: {name} has {len(rows)} rows")
        for level, row in enumerate(rows):
            tables[(key, level)] = [int(value) for value in row.split(",")]
    return tables


def main():
    parser = argparse.ArgumentParser(description="Cost tables of the model against the calibration run")
    parser.add_argument("--model", required=True)
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        model = model_tables(arguments.model)
    except (OSError, ValueError) as error:
        print(f"FAIL rate-tables: {error}")
        return 1
    calibrated = {}
    for line in open(arguments.log):
        match = re.match(r"table (C_p|C_t) level (\d): ([\d ]+)$", line.strip())
        if match:
            calibrated[(match.group(1), int(match.group(2)))] = [int(value) for value in match.group(3).split()]
    if len(calibrated) != 8:
        print(f"FAIL rate-tables: the calibration run printed {len(calibrated)} of 8 rows")
        return 1
    differing = [f"{key} level {level}" for (key, level) in sorted(model) if model[(key, level)] != calibrated.get((key, level))]
    if differing:
        print("FAIL rate-tables: the model's rows differ from the calibration run: " + ", ".join(differing))
        return 1
    print("PASS rate-tables: the model's 8 rows equal the calibration run's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
