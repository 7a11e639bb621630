import argparse
import re
import sys

SESSIONS = 8                        # four modes at the slow and the fast corner


def clock_path_limits(path):
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    limits = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if words[:1] == ["set_max_transition"] and "-clock_path" in words:
            values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+(e-?\d+)?", word)]
            if not values:
                raise ValueError(f"{path}: no value in '{line.strip()}'")
            limits.append(float(values[0]))
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--sessions", nargs="*", default=[], help="logs of the flat timing sessions")
    args = parser.parse_args()

    limits = []
    for path in args.sdc:
        try:
            limits += clock_path_limits(path)
        except (OSError, ValueError) as error:
            print(f"FAIL clock slew: {error}")
            return 1
    if not limits:
        names = ", ".join(args.sdc)
        print(f"N/A clock slew: no SDC limits the slew on clock paths (no set_max_transition -clock_path in {names})")
        return 0

    # The tightest limit holds for every clock.
    limit = min(limits)
    found = []
    for log in args.sessions:
        with open(log) as lines:
            for line in lines:
                if line.startswith("flat clock slew "):
                    mode, corner, slew, pin = line.split()[3:7]
                    found.append((float(slew), mode, corner, pin))
    if len(found) != SESSIONS:
        print(f"FAIL clock slew: {len(found)} of {SESSIONS} flat timing sessions gave a clock slew")
        return 1
    for slew, mode, corner, pin in sorted(found, reverse=True):
        print(f"{mode} {corner}: {slew:.3f} ns at {pin}")
    worst = max(found)
    print(f"FIGURE clock_slew_ns {worst[0]:.3f}")
    if worst[0] > limit:
        print(f"FAIL clock slew: {worst[0]:.3f} ns at {worst[3]} in {worst[1]} at {worst[2]}, over {limit} ns")
        return 1
    print(f"PASS clock slew: {worst[0]:.3f} ns at most, within {limit} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
