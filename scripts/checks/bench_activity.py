import argparse
import re
import subprocess
import time

import saif
from netlist import CheckError, fail


def run(command, log_path):
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    return status, open(log_path).read(), time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--from-figure", required=True)
    parser.add_argument("--to-figure", required=True)
    parser.add_argument("--bench", required=True, help="command of the bench run")
    parser.add_argument("--window", required=True, help="words added for the activity run, with @FROM_PS@ and @TO_NS@")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--log", required=True, help="stem of the logs")
    arguments = parser.parse_args()
    name = f"power, {arguments.run} run"

    # PLAIN RUN
    # The bench must pass on the netlist, and its FIGURE lines give the window.
    status, output, seconds = run(arguments.bench, arguments.log + ".log")
    if status != 0 or not re.search(r"^BENCH PASS$", output, re.M):
        fail(f"{name}: the bench does not pass on the netlist, see {arguments.log}.log")
    figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)$", output, re.M))
    if arguments.from_figure not in figures or arguments.to_figure not in figures:
        fail(f"{name}: the bench printed no {arguments.from_figure} or {arguments.to_figure}")
    start_ns = float(figures[arguments.from_figure])
    end_ns = float(figures[arguments.to_figure])
    if end_ns <= start_ns:
        fail(f"{name}: empty window from {start_ns} to {end_ns} ns")

    # ACTIVITY RUN
    # The same run again, recording from the window's start and stopped at its
    # end. The idle run's bench ends in the same step as its window, so the
    # recorded duration, not the message, shows that the window was covered.
    words = arguments.window.replace("@FROM_PS@", str(round(start_ns * 1000))).replace("@TO_NS@", f"{end_ns:.1f}")
    status, output, activity_seconds = run(f"{arguments.bench} {words}", arguments.log + ".activity.log")
    if status != 0:
        fail(f"{name}: the activity run failed, see {arguments.log}.activity.log")
    try:
        duration, nets = saif.read(arguments.activity)
    except CheckError as error:
        fail(f"{name}: {error}")
    expected = round((end_ns - start_ns) * 1000)
    if abs(duration - expected) > 1000:
        fail(f"{name}: the activity covers {duration} ps of the window's {expected} ps, see {arguments.log}.activity.log")

    summary = f"{arguments.run}: window {arguments.from_figure} {start_ns:.1f} ns to {arguments.to_figure} {end_ns:.1f} ns " \
              f"({(end_ns - start_ns) / 1000:.1f} us), {len(nets)} nets, runs of {seconds:.0f} s and {activity_seconds:.0f} s"
    with open(arguments.log + ".window", "w") as window:
        window.write(summary + "\n")
    print(f"  {summary}")


if __name__ == "__main__":
    main()
