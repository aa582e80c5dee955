#!/usr/bin/env python3
# Speed grades: each grade's sign-off configuration and design description against the grade table

import argparse
import copy
import json
import re
import sys
import tomllib

# The only keys that a grade's own configuration may hold: its limits, design description and periods, and the goals
# whose bars are figures of that grade, such as its power. Everything else is shared through an included file.
GRADE_KEYS = {"include", "design", "vars", "goal"}


def fail(message):
    print(f"grades: FAIL {message}")
    sys.exit(1)


def run_name(entry):
    match = re.search(r"\+test=(\w+)", entry)
    return match.group(1) if match else entry


# A grade's description is the first grade's, with its own clk_core and clk_adc periods. Every other grade's runs
# also carry its clk_core period, since the testbench takes the first +period_ns that it is given.
def expected_design(reference, grade, first):
    design = copy.deepcopy(reference)
    for clock in design["clocks"]:
        period = {"clk_core": grade["core"], "clk_adc": grade["adc"]}.get(clock["port"])
        if period is not None:
            clock["period_ns"] = period
            clock["target_ns"] = period
    if not first:
        runs = design["bench"]["plusargs"]
        design["bench"]["plusargs"] = [f"{entry} +period_ns={grade['text_core']}" for entry in runs]
    return design


def compare(expected, found, file, place, differences):
    if isinstance(expected, dict) and isinstance(found, dict):
        for key in sorted(expected.keys() | found.keys()):
            inner = f"{place}.{key}" if place else key
            if key not in found:
                differences.append(f"{file}: {inner} is missing")
            elif key not in expected:
                differences.append(f"{file}: {inner} is not in the first grade's description")
            else:
                compare(expected[key], found[key], file, inner, differences)
    elif isinstance(expected, list) and isinstance(found, list) and len(expected) == len(found):
        for index, (left, right) in enumerate(zip(expected, found)):
            if place.endswith("plusargs") and left != right:
                differences.append(f"{file}: run {run_name(left)} is '{right}', expected '{left}'")
            else:
                compare(left, right, file, f"{place}[{index}]", differences)
    elif expected != found:
        differences.append(f"{file}: {place} is {json.dumps(found)}, expected {json.dumps(expected)}")


parser = argparse.ArgumentParser()
parser.add_argument("--grade", action="append", required=True, help="'NAME CORE_NS ADC_NS CONFIG DESIGN'")
args = parser.parse_args()

grades = []
for entry in args.grade:
    words = entry.split()
    if len(words) != 5:
        fail(f"grade '{entry}' does not give a name, two periods, a configuration and a design description")
    name, core, adc, config, design = words
    grades.append({"name": name, "core": float(core), "adc": float(adc), "text_core": core, "text_adc": adc,
                   "config": config, "design": design})

documents = {}
for grade in grades:
    for key in ("config", "design"):
        try:
            with open(grade[key], "rb") as file:
                documents[grade[key]] = tomllib.load(file) if key == "config" else json.load(file)
        except (OSError, ValueError) as error:
            fail(f"cannot read {grade[key]}: {error}")

differences = []

# Design descriptions
reference = documents[grades[0]["design"]]
for index, grade in enumerate(grades):
    found = documents[grade["design"]]
    compare(expected_design(reference, grade, index == 0), found, grade["design"], "", differences)

# Configurations
shared = None
for grade in grades:
    config = documents[grade["config"]]
    extra = sorted(config.keys() - GRADE_KEYS)
    if extra:
        differences.append(f"{grade['config']} sets {', '.join(extra)}, which belongs in the shared file")
    if config.get("design") != grade["design"]:
        differences.append(f"{grade['config']} reads {config.get('design')}, the grade table {grade['design']}")
    variables = config.get("vars", {})
    for key, text in (("core_period", grade["text_core"]), ("adc_period", grade["text_adc"])):
        value = variables.get(key)
        if value is None or float(value) != float(text):
            differences.append(f"{grade['config']} gives {key} = {value}, the grade table {text}")
    includes = config.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    limits = [path for path in includes if path.endswith(".limits.toml")]
    if len(limits) != 1:
        differences.append(f"{grade['config']} includes {len(limits)} limits files")
    others = sorted(set(includes) - set(limits))
    if shared is None:
        shared = others
    elif others != shared:
        differences.append(f"{grade['config']} includes {', '.join(others)}, {grades[0]['config']} {', '.join(shared)}")

if differences:
    for difference in differences:
        print(f"  {difference}")
    count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
    fail(f"{count}: {'; '.join(differences[:3])}")

summary = "; ".join(
    f"{grade['name']} MHz: clk_core {grade['text_core']} ns, clk_adc {grade['text_adc']} ns, {grade['config']}, "
    f"{grade['design']}" for grade in grades
)
print(f"grades: PASS {summary}. Each configuration holds only its limits, design description, periods and goals, "
      f"and includes {', '.join(shared)} for the rest")
