"""Port slacks through the top's Liberty views against the flat run, one line a port and corner."""

import argparse
import re
import sys

LINE = re.compile(r"port (\S+) (input|output) setup (\S+) hold (\S+)")


def figure(text):
    if text == "none":
        return None
    return float(text)


def read(path):
    """Port name to (setup, hold), or an error message."""
    try:
        source = open(path)
    except OSError as error:
        return None, f"missing {path} ({error.strerror})"
    ports = {}
    with source:
        for number, line in enumerate(source, 1):
            match = LINE.fullmatch(line.rstrip("\n"))
            try:
                ports[match[1]] = (figure(match[3]), figure(match[4]))
            except (TypeError, ValueError):
                return None, f"unparsed line {number} of {path}: {line.strip()[:100]}"
    if not ports:
        return None, f"no ports in {path}"
    return ports, None


def text(value):
    return "none" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("CORNER", "FLAT", "MODEL"), help="a corner and its two port slack files")
    arguments = parser.parse_args()

    failures = []
    summary = []
    print(f"{'corner':8} {'port':20} {'check':6} {'flat':>9} {'model':>9} {'diff':>7}  verdict")
    for corner, flat_path, model_path in arguments.corner:
        flat, error = read(flat_path)
        if error:
            failures.append(f"{corner}: {error}")
            continue
        model, error = read(model_path)
        if error:
            failures.append(f"{corner}: {error}")
            continue
        for name in sorted(set(model) - set(flat)):
            failures.append(f"{corner}: {name} is in the model's harness and not in the flat run")
        worst = 0.0
        compared = 0
        for name in sorted(flat):
            if name not in model:
                print(f"{corner:8} {name:20} {'':6} {'':>9} {'':>9} {'':>7}  FAIL missing")
                failures.append(f"{corner}: missing port {name} in the model's harness")
                continue
            for check, flat_value, model_value in zip(("setup", "hold"), flat[name], model[name]):
                if flat_value is None and model_value is None:
                    verdict = "pass unconstrained"
                    difference = ""
                elif flat_value is None or model_value is None:
                    verdict = "FAIL timed on one side only"
                    difference = ""
                    failures.append(f"{corner}: {name} {check} is timed on one side only")
                else:
                    delta = model_value - flat_value
                    worst = max(worst, abs(delta))
                    compared += 1
                    difference = f"{delta:+.2f}"
                    if abs(delta) <= arguments.limit:
                        verdict = "pass"
                    else:
                        verdict = "FAIL"
                        failures.append(f"{corner}: {name} {check} differs by {delta:+.2f} ps")
                print(f"{corner:8} {name:20} {check:6} {text(flat_value):>9} {text(model_value):>9} "
                      f"{difference:>7}  {verdict}")
        summary.append(f"{corner}: {len(flat)} ports, {compared} slacks compared, worst difference {worst:.2f} ps")

    print()
    for line in summary:
        print(line)
    if failures:
        for line in failures[:20]:
            print(f"FAIL  {line}")
        if len(failures) > 20:
            print(f"FAIL  and {len(failures) - 20} more")
        print(f"model check: FAIL, {len(failures)} faults, limit {arguments.limit:g} ps")
        sys.exit(1)
    print(f"model check: PASS, every port within {arguments.limit:g} ps of the flat run")


if __name__ == "__main__":
    main()
