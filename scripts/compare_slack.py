#!/usr/bin/env python3
"""Flow against sign-off setup slack on the worst endpoints"""

import argparse
import sys


def say(text):
    print(f"compare_slack: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def signoff_slacks(path):
    """Read the setup slack of each endpoint from sign-off's timing table."""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
                try:
                    value = float(fields[4])
                except ValueError:
                    fail(f"unparsed slack in {path}: {line.strip()}")
                endpoint = fields[5]
                slacks[endpoint] = min(value, slacks.get(endpoint, value))
    return slacks


def flow_slacks(path):
    """Read the flow's list of endpoints and slacks."""
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the slow corner")
    parser.add_argument("--flow", required=True, help="the flow's final_endpoints.tsv")
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()

    signoff = signoff_slacks(arguments.signoff)
    flow = flow_slacks(arguments.flow)
    say(f"{len(signoff)} setup endpoints from {arguments.signoff}, {len(flow)} from {arguments.flow}")
    if len(signoff) < arguments.count or not flow:
        fail("too few endpoints to compare")

    # compare the worst endpoints of sign-off with the flow's slack on the same pins
    worst = sorted(signoff.items(), key=lambda item: item[1])[: arguments.count]
    differences = []
    print(f"{'endpoint':70s} {'signoff_ns':>10s} {'flow_ns':>8s} {'flow-so':>8s}")
    for endpoint, value in worst:
        if endpoint not in flow:
            fail(f"the flow lists no slack for {endpoint}; write more endpoints")
        difference = flow[endpoint] - value
        differences.append(difference)
        print(f"{endpoint:70s} {value:10.3f} {flow[endpoint]:8.3f} {difference:+8.3f}")
    mean = sum(differences) / len(differences)
    say(f"worst {len(worst)} endpoints: flow minus sign-off {mean:+.3f} ns on average, "
        f"{min(differences):+.3f} to {max(differences):+.3f} ns")


if __name__ == "__main__":
    main()
