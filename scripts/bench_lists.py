#!/usr/bin/env python3
# ============================================================================
# bench_lists.py : directed cases of make bench against sign-off's
# ============================================================================
"""Fail unless the sign-off configuration runs every directed bench case."""

import argparse
import sys
import tomllib


def signoff_cases(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    benches = config.get("extra_bench")
    if not benches:
        raise SystemExit(f"bench-lists: {path} has no [[extra_bench]]")
    cases = []
    for bench in benches:
        for argument in bench.get("plusargs", []):
            if not argument.startswith("+test="):
                raise SystemExit(f"bench-lists: unread plusarg {argument!r} in {path}")
            cases.append(argument[len("+test="):])
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--cases", required=True, help="BENCH_CASES, space-separated")
    args = parser.parse_args()

    local = args.cases.split()
    remote = signoff_cases(args.config)
    if not local:
        raise SystemExit("bench-lists: no directed cases given")

    missing = [case for case in local if case not in remote]
    extra = [case for case in remote if case not in local]
    doubled = sorted({case for case in remote if remote.count(case) > 1})
    for case in missing:
        print(f"bench-lists: {case} runs in make bench but not in the sign-off")
    for case in extra:
        print(f"bench-lists: {case} runs in the sign-off but not in make bench")
    for case in doubled:
        print(f"bench-lists: {case} is listed twice in the sign-off")
    if missing or extra or doubled:
        sys.exit(1)
    print(f"bench-lists: PASS, {len(local)} directed cases in both")


if __name__ == "__main__":
    main()
