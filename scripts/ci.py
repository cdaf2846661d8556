#!/usr/bin/env python3
import subprocess
import sys
import time

# suite name, step name, command
STEPS = {
    "ci": [
        ("model", "python3 tests/test_cms_model.py"),
        ("bench", "signoff run signoff/astern_cms.toml -j 4 --only lock,design,bench --out build/ci/bench"),
        ("mutants", "signoff run signoff/astern_cms.toml -j 4 --only mutants --out build/ci/mutants"),
        ("coverage", "signoff run signoff/astern_cms.toml -j 4 --only coverage --out build/ci/coverage"),
        ("model-check", "make --no-print-directory model-check"),
        ("sim-random", "make --no-print-directory sim-random"),
        ("sim-xcheck", "make --no-print-directory sim-xcheck"),
        ("sim-faults", "make --no-print-directory sim-fault-cases"),
        ("flow", "make --no-print-directory ci-flow"),
        ("scan-chains", "make --no-print-directory check-scan-final"),
        ("scan-shift", "make --no-print-directory check-scan-shift check-scan-shift-fault"
                       " SCAN_NETLIST=build/flow/final/astern_cms.v SCAN_DIR=build/scan/final"),
        ("slvt", "make --no-print-directory check-slvt check-slvt-fault"),
    ],
    "signoff": [
        ("layout", "make --no-print-directory gds"),
        ("signoff", "signoff run signoff/astern_cms.toml -j 4 --record --out build/signoff/astern_cms"),
        ("scan-chains", "make --no-print-directory check-scan-final"),
        ("scan-shift", "make --no-print-directory check-scan-shift"
                       " SCAN_NETLIST=build/flow/final/astern_cms.v SCAN_DIR=build/scan/final"),
        ("sim-xcheck", "make --no-print-directory sim-xcheck"),
        ("floorplan", "make --no-print-directory check-floorplan"),
        ("slvt", "make --no-print-directory check-slvt"),
        ("clock", "make --no-print-directory check-clock"),
        ("views", "make --no-print-directory views"),
    ],
}


def main():
    suite = sys.argv[1] if len(sys.argv) > 1 else "ci"
    if suite not in STEPS:
        print(f"unknown suite {suite}; suites: {', '.join(STEPS)}")
        return 2
    selected = sys.argv[2:]
    passed = []
    failed = []
    for name, command in STEPS[suite]:
        if selected and name not in selected:
            continue
        print(f"=== {name}: {command}", flush=True)
        start = time.time()
        status = subprocess.call(command, shell=True)
        minutes = (time.time() - start) / 60
        verdict = "PASS" if status == 0 else f"FAIL (exit {status})"
        print(f"=== {name}: {verdict} in {minutes:.1f} min", flush=True)
        (passed if status == 0 else failed).append(name)
    if selected and not (passed or failed):
        print("no step matched", " ".join(selected))
        failed.append("selection")
    print()
    for name in failed:
        print(f"failed: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
