#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib


def fail(message):
    print(f"RESULT grades FAIL {message}")
    return 1


def mode_periods(config):
    periods = {}
    for mode in config.get("mode", []):
        value = mode.get("vars", {}).get("CLK_IC_PERIOD_PS")
        periods[mode["name"]] = value
    return periods


def main():
    parser = argparse.ArgumentParser(description="The speed grades' design files and configurations differ only "
                                     "in clk_ic's period.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--grade-design", default="design_1g.json")
    parser.add_argument("--config", default="signoff/merano_snp.toml")
    parser.add_argument("--grade-config", default="signoff/merano_snp_1g.toml")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
        grade_design = json.load(open(args.grade_design))
        config = tomllib.load(open(args.config, "rb"))
        grade_config = tomllib.load(open(args.grade_config, "rb"))
    except (OSError, ValueError) as error:
        return fail(f"cannot read the inputs: {error}")

    # DESIGN FILES
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_ic"]
    grade_clocks = [clock for clock in grade_design.get("clocks", []) if clock.get("port") == "clk_ic"]
    if len(clocks) != 1 or len(grade_clocks) != 1:
        return fail("each design file must give clk_ic exactly once")
    if design["clocks"][0] is not clocks[0] or grade_design["clocks"][0] is not grade_clocks[0]:
        return fail("clk_ic must be the first clock, whose period sign-off runs the bench at")
    grade_period = grade_clocks[0].get("period_ns")
    if grade_clocks[0].get("target_ns") != grade_period:
        return fail(f"{args.grade_design}: clk_ic's target_ns differs from its period_ns")
    stripped = json.loads(json.dumps(grade_design))
    stripped["clocks"][0].update(period_ns=clocks[0].get("period_ns"), target_ns=clocks[0].get("target_ns"))
    if stripped != design:
        keys = sorted(key for key in set(design) | set(grade_design) if design.get(key) != stripped.get(key))
        return fail(f"{args.grade_design} differs from {args.design} beyond clk_ic's period and target: {', '.join(keys)}")

    # CONFIGURATIONS
    for path, data, period_ns in ((args.config, config, clocks[0]["period_ns"]),
                                  (args.grade_config, grade_config, grade_period)):
        periods = mode_periods(data)
        if set(periods) != {"func", "shift"}:
            return fail(f"{path}: modes are {', '.join(sorted(periods)) or 'none'}, not func and shift")
        expected = str(round(period_ns * 1000))
        wrong = [f"{mode} sets {value}" for mode, value in sorted(periods.items()) if value != expected]
        if wrong:
            return fail(f"{path}: CLK_IC_PERIOD_PS must be {expected} in every mode ({', '.join(wrong)})")
    if grade_config.get("design") != args.grade_design or config.get("design") != args.design:
        return fail("each configuration must name its own design file")
    goals = [goal for goal in grade_config.get("goal", []) if goal.get("figure") == "period_ns"]
    if len(goals) != 1 or goals[0].get("max") is None or goals[0]["max"] > grade_period:
        return fail(f"{args.grade_config}: no goal period_ns at most {grade_period}")

    print(f"RESULT grades PASS design files and configurations differ only in clk_ic's period "
          f"({clocks[0]['period_ns']} and {grade_period} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
