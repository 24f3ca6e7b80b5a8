#!/usr/bin/env python3
# Power run configuration

import argparse
import re
import sys
import tomllib


def fail(message):
    print(f"power_config: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("config", help="sign-off configuration of the level")
parser.add_argument("log", help="the bench run's log from the simulator")
parser.add_argument("test", help="bench test, such as virus or workload")
parser.add_argument("output", help="configuration to write")
arguments = parser.parse_args()

# Find the step in the bench log. Times are printed in ps.
try:
    log = open(arguments.log).read()
except OSError as error:
    fail(f"cannot read {arguments.log}: {error}")
if "BENCH PASS" not in log:
    fail(f"the {arguments.test} run did not pass, see {arguments.log}")
starts = re.findall(r"^\[(\d+)\] loaded \d+ words", log, re.M)
ends = re.findall(rf"^\[(\d+)\] {re.escape(arguments.test)}: step ended", log, re.M)
if len(starts) < 1 or len(ends) != 1:
    fail(f"no single {arguments.test} step in {arguments.log}")
start_ns = int(starts[-1]) / 1000.0
end_ns = int(ends[0]) / 1000.0
if not start_ns < end_ns:
    fail(f"the step ends at {end_ns} ns, before it starts at {start_ns} ns")

# Point the power run at the test and its step, in place of any window that
# the configuration names
text = open(arguments.config).read()
text = re.sub(r'^(from_ns|to_ns)\s*=.*\n', "", text, flags=re.M)
line = re.compile(r'^workload\s*=\s*"[^"]*"\s*$', re.M)
if len(line.findall(text)) != 1:
    fail(f"{arguments.config} has no single workload line")
text = line.sub(f'workload = "test={arguments.test}"\nfrom_ns = {start_ns:.3f}\nto_ns = {end_ns:.3f}', text)

parsed = tomllib.loads(text)
power = parsed.get("power", {})
if power.get("workload") != f"test={arguments.test}" or power.get("to_ns") != round(end_ns, 3):
    fail(f"the workload line of {arguments.config} is not in its [power] table")

# Keep the configuration as it is where nothing that the power run reads has
# changed, so that the run is not redone for a new crossing or timing item
ignored = {"crossing", "timing", "retimed", "allow", "coverage", "mutants", "goal", "fault", "rebuilt",
           "routing", "decks", "patience", "related_clocks"}


def power_part(configuration):
    return {key: value for key, value in configuration.items() if key not in ignored}


try:
    unchanged = power_part(tomllib.loads(open(arguments.output).read())) == power_part(parsed)
except (OSError, tomllib.TOMLDecodeError):
    unchanged = False
if not unchanged:
    with open(arguments.output, "w") as output:
        output.write(text)
print(f"power_config: test={arguments.test} from {start_ns:.3f} ns to {end_ns:.3f} ns")
