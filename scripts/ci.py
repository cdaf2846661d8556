#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
import time

# revisions that read ing_mirror must show its setup and hold in their views
MIRROR_TIMED = ' VIEWS_UNTIMED="core_clk ref_clk scan_en scan_mode core_rst_n:hold ref_rst_n:hold"'

# suite name, step name, command
STEPS = {
    "ci": [
        ("model", "python3 tests/test_cms_model.py"),
        # the bench with the simulator's own runs after it, beside the mutants and the coverage
        ("bench-mutants-coverage", [
            "signoff run signoff/astern_cms.toml -j 4 --only lock,design,bench --out build/ci/bench"
            " && make --no-print-directory model-check && make --no-print-directory sim-random"
            " && make --no-print-directory sim-xcheck && make --no-print-directory sim-fault-cases",
            "signoff run signoff/astern_cms.toml -j 4 --only mutants --out build/ci/mutants",
            "signoff run signoff/astern_cms.toml -j 4 --only coverage --out build/ci/coverage"]),
        ("flow", "make --no-print-directory ci-flow"),
        ("scan-chains", "make --no-print-directory check-scan-final"),
        ("scan-shift", "make --no-print-directory check-scan-shift check-scan-shift-fault"
                       " SCAN_NETLIST=build/flow/final/astern_cms.v SCAN_DIR=build/scan/final"),
        ("slvt", "make --no-print-directory check-slvt check-slvt-fault"),
        # the revisions' benches beside the layouts of the speed grade and the four-row derivative, with their
        # floorplan, chain and SLVT checks, equivalence and early sign-off
        ("eco-bench-s1250-r4", [
            "make --no-print-directory eco-src-a"
            " && signoff run signoff/astern_cms_eco_a.toml -j 4 --only design,bench --out build/ci/eco_a",
            "make --no-print-directory eco-src-b"
            " && signoff run signoff/astern_cms_eco_b.toml -j 4 --only design,bench --out build/ci/eco_b",
            "make --no-print-directory s1250-gds s1250-check-floorplan s1250-check-scan-final s1250-check-slvt"
            " s1250-eqcheck s1250-early",
            "make --no-print-directory r4-gds r4-congestion-map r4-check-floorplan r4-check-place r4-check-scan-final r4-check-slvt"
            " r4-eqcheck r4-early"]),
        # the derivative's bench, mutants and coverage at four rows beside the revisions' layouts
        ("eco-layout-r4-bench", [
            "make --no-print-directory eco-a eco-b eco-check-a eco-check-b eco-patch-faults",
            # the bank read check at six and four rows with its fault runs, and the proof of the held read enable
            "make --no-print-directory check-bank-reads check-bank-reads-fault r4-check-bank-reads"
            " r4-check-bank-reads-fault check-bank-reads-proof",
            "signoff run signoff/astern_cms_r4.toml -j 4 --only design,bench,mutants,coverage --out build/ci/r4"]),
        # the metal-only revision beside the RTL proofs of the low-power stepping, of the base at six rows against
        # release 1.2 and of the low-power RTL against the frozen RTL, with their fault cases
        ("eco-metal-equiv", ["make --no-print-directory eco-a-metal eco-check-a-metal eco-a-metal-faults"
                             " eco-eqcheck-a-metal-fault",
                             "make --no-print-directory eco-equiv-lp_b eco-equiv-lp_ab eco-equiv-mutant-lp_ab",
                             "make --no-print-directory check-rows-equiv check-rows-equiv-fault check-lp-equiv"
                             " check-lp-equiv-fault"]),
        # the low-power level's layout with its floorplan, placement, chain and SLVT checks, equivalence and early
        # sign-off, beside its bench, mutants and coverage
        ("lp", [
            "make --no-print-directory lp-gds lp-congestion-map lp-check-floorplan lp-check-floorplan-reference-fault"
            " lp-check-place lp-check-scan-final lp-check-slvt lp-check-bank-reads lp-eqcheck lp-early"
            # both stages of its stepping on its routed database, with their chains, netlist proofs and cell counts
            " && make --no-print-directory eco-lp_b eco-lp_ab eco-check-lp_b eco-check-lp_ab eco-cells-lp_ab"
            " eco-cells-fault eco-hold-floor-fault",
            "signoff run signoff/astern_cms_lp.toml -j 4 --only design,bench,mutants,coverage --out build/ci/lp",
            # the stages' patched copies are made in step eco-metal, so these makes find them up to date
            "make --no-print-directory eco-src-lp_ab"
            " && signoff run signoff/astern_cms_lp_eco_b.toml -j 2 --only design,bench --out build/ci/lp_eco_b",
            "make --no-print-directory eco-src-lp_ab"
            " && signoff run signoff/astern_cms_lp_eco_ab.toml -j 2 --only design,bench --out build/ci/lp_eco_ab"]),
    ],
    "signoff": [
        ("layout", "make --no-print-directory gds s1250-gds r4-gds lp-gds"),
        ("eco-layout", "make --no-print-directory eco-a eco-b eco-check-a eco-check-b eco-a-metal eco-check-a-metal"),
        # both stages of the low-power stepping, their cell counts against the low-power level and the picture
        ("lp-eco-layout", "make --no-print-directory eco-lp_b eco-lp_ab eco-check-lp_b eco-check-lp_ab eco-cells-lp_b"
                          " eco-cells-lp_ab eco-cells-fault eco-image-lp_ab"),
        # the nine sign-off runs in three batches of three, four jobs each; five runs of three jobs side by side took
        # 45.4 GB of the machine's 47.2 GB, and four of four jobs 36.1 GB
        ("signoff", [f"signoff run signoff/{name}.toml -j 4 --record --out build/signoff/{name}"
                     for name in ("astern_cms", "astern_cms_eco_a", "astern_cms_eco_b")]),
        ("signoff-levels", [f"signoff run signoff/{name}.toml -j 4 --record --out build/signoff/{name}"
                            for name in ("astern_cms_eco_a_metal", "astern_cms_s1250", "astern_cms_r4")]),
        ("signoff-lp", [f"signoff run signoff/{name}.toml -j 4 --record --out build/signoff/{name}"
                        for name in ("astern_cms_lp", "astern_cms_lp_eco_b", "astern_cms_lp_eco_ab")]),
        ("scan-chains", "make --no-print-directory check-scan-final"),
        ("scan-shift", "make --no-print-directory check-scan-shift"
                       " SCAN_NETLIST=build/flow/final/astern_cms.v SCAN_DIR=build/scan/final"),
        ("sim-xcheck", "make --no-print-directory sim-xcheck"),
        ("floorplan", "make --no-print-directory check-floorplan"),
        ("slvt", "make --no-print-directory check-slvt"),
        ("clock", "make --no-print-directory check-clock"),
        ("views", "make --no-print-directory views check-views check-views-fault"),
        ("eco-own-checks", "make --no-print-directory eco-own-a eco-own-b eco-own-a-metal"),
        ("eco-equiv", "make --no-print-directory eco-equiv-a eco-equiv-b check-rows-equiv check-lp-equiv"
                      " check-lp-equiv-fault eco-equiv-lp_b eco-equiv-lp_ab eco-equiv-mutant-lp_ab"),
        ("s1250-own-checks", "make --no-print-directory s1250-check-scan-final s1250-check-scan-shift s1250-sim-xcheck"
                             " s1250-check-floorplan s1250-check-slvt s1250-check-clock s1250-eqcheck"),
        ("s1250-views", "make --no-print-directory s1250-views s1250-check-views s1250-check-views-fault"),
        ("r4-own-checks", "make --no-print-directory r4-check-scan-final r4-check-scan-shift r4-sim-xcheck"
                          " r4-check-floorplan r4-check-slvt r4-check-clock r4-eqcheck r4-congestion-map"
                          " r4-report-hold-on-setup r4-check-hold-on-setup-fault"),
        ("r4-views", "make --no-print-directory r4-views r4-check-views r4-check-views-fault"),
        ("lp-own-checks", "make --no-print-directory lp-check-scan-final lp-check-scan-shift lp-sim-xcheck"
                          " lp-check-floorplan lp-check-floorplan-reference-fault lp-check-slvt lp-check-clock"
                          " lp-eqcheck"),
        # power by class and unit and the clock trees of the base, the speed grade, the derivative and the low-power
        # level, with the low-power level's estimate at the tree stage
        ("power", "make --no-print-directory power-report s1250-power-report r4-power-report lp-power-report"
                  " power-report-fault report-clock-tree s1250-report-clock-tree r4-report-clock-tree"
                  " lp-report-clock-tree lp-stage-power STAGE=cts"),
        ("lp-views", "make --no-print-directory lp-views lp-check-views lp-check-views-fault"),
        # the stepping's own checks, power, clock trees, hold buffers on the worst setup paths and views
        ("lp-eco-own-checks", "make --no-print-directory eco-own-lp_b eco-own-lp_ab"),
        ("lp-eco-reports", "make --no-print-directory lp-eco-b-power-report lp-eco-ab-power-report"
                           " lp-eco-b-report-clock-tree lp-eco-ab-report-clock-tree lp-report-hold-on-setup"
                           " lp-eco-b-report-hold-on-setup lp-eco-ab-report-hold-on-setup HOLD_PATH_COUNT=40"),
        ("lp-eco-views", "make --no-print-directory lp-eco-b-views lp-eco-b-check-views"
                         f" && make --no-print-directory lp-eco-ab-views lp-eco-ab-check-views{MIRROR_TIMED}"),
        ("eco-views", " && ".join(
            f"make --no-print-directory views check-views VIEWS_LAYOUT_DIR=build/eco/{name}/layout"
            f" VIEWS_DIR=build/views/eco_{name}{untimed}" for name, untimed in (
                ("a", MIRROR_TIMED), ("b", ""), ("a_metal", MIRROR_TIMED)))),
        # scan_en in shift mode at SS on every layout, for the test program
        ("scan-en", "make --no-print-directory report-scan-en-all report-scan-en-fault"),
    ],
    # the release bars against the record of make signoff, in batches of three, each with its peak memory
    "release": [
        ("release-base", [f"signoff run signoff/{name}.toml -j 4 --release --out build/release/{name}"
                          for name in ("astern_cms", "astern_cms_eco_a", "astern_cms_eco_b")]),
        ("release-levels", [f"signoff run signoff/{name}.toml -j 4 --release --out build/release/{name}"
                            for name in ("astern_cms_eco_a_metal", "astern_cms_s1250", "astern_cms_r4")]),
        ("release-lp", [f"signoff run signoff/{name}.toml -j 4 --release --out build/release/{name}"
                        for name in ("astern_cms_lp", "astern_cms_lp_eco_b", "astern_cms_lp_eco_ab")]),
    ],
}


def meminfo():
    fields = {}
    for line in open("/proc/meminfo"):
        key, value = line.split(":", 1)
        fields[key] = int(value.split()[0]) / 1024 / 1024
    return fields


def memory_in_use():
    fields = meminfo()
    return fields["MemTotal"] - fields["MemAvailable"]


def memory_total():
    return meminfo()["MemTotal"]


def disk_free():
    # free space on the file system that holds the build folder (a link to a cache folder, or a plain folder)
    os.makedirs("build", exist_ok=True)
    return shutil.disk_usage(os.path.realpath("build")).free / 1024 ** 3


def main():
    suite = sys.argv[1] if len(sys.argv) > 1 else "ci"
    if suite not in STEPS:
        print(f"unknown suite {suite}; suites: {', '.join(STEPS)}")
        return 2
    selected = sys.argv[2:]
    passed = []
    failed = []
    print(f"=== free disk at the start: {disk_free():.1f} GB", flush=True)
    for name, command in STEPS[suite]:
        if selected and name not in selected:
            continue
        start = time.time()
        if isinstance(command, list):
            for part in command:
                print(f"=== {name}: {part}", flush=True)
            # each part writes its own log, printed in full when all have ended
            logs = [f"build/ci_{name}_{index}.log" for index in range(len(command))]
            subprocess.call("mkdir -p build", shell=True)
            jobs = [subprocess.Popen(part, shell=True, stdout=open(log, "w"), stderr=subprocess.STDOUT)
                    for part, log in zip(command, logs)]
            peak = 0.0
            lowest = disk_free()
            while any(job.poll() is None for job in jobs):
                peak = max(peak, memory_in_use())
                lowest = min(lowest, disk_free())
                time.sleep(5)
            codes = [job.returncode for job in jobs]
            for log in logs:
                print(open(log).read(), flush=True)
            print(f"=== {name}: peak memory in use {peak:.1f} of {memory_total():.1f} GB, least free disk"
                  f" {lowest:.1f} GB", flush=True)
            status = max(codes)
        else:
            print(f"=== {name}: {command}", flush=True)
            status = subprocess.call(command, shell=True)
        minutes = (time.time() - start) / 60
        verdict = "PASS" if status == 0 else f"FAIL (exit {status})"
        print(f"=== {name}: {verdict} in {minutes:.1f} min, {disk_free():.1f} GB of disk free", flush=True)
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
