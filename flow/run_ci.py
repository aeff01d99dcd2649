import argparse
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# STEPS
# The build chain runs on its own thread because place and route takes longest.
BUILD_CHAIN = [
    ("synth", "make synth"),
    ("identity", "make identity-ci"),
    ("pnr", "make pnr-ci"),
    ("pack", "make pack-ci"),
    ("crossings", "make crossings-ci"),
    ("images-planted", "make compare-images-planted SHIPPING_CONFIG=build/pnr/ci/gangtok_hdr.config"),
    ("ram-pins", "make ram-pins"),
    ("geometry-loads", "make geometry-loads"),
]
# The update image is built on one test worker, beside the shipping build
# chain, with the same place and route settings.
UPDATE_CHAIN = [
    ("synth-update", "make synth IMAGE=update"),
    ("pnr-update", "make pnr-ci IMAGE=update"),
    ("pack-update", "make pack-ci IMAGE=update"),
    ("crossings-update", "make crossings-ci IMAGE=update"),
    ("ram-pins-update", "make ram-pins IMAGE=update"),
    ("geometry-loads-update", "make geometry-loads IMAGE=update"),
]
TESTS = [
    ("model", "make test-model"),
    ("lint", "make lint"),
    ("pinplan", "make pinplan"),
    ("common", "make test-common"),
    ("lane", "make test-lane"),
    ("camera", "make test-camera"),
    ("guard", "make test-guard"),
    ("memory", "make test-memory"),
    ("link-receiver", "make test-link-receiver"),
    ("link-output", "make test-link-output"),
    ("control", "make test-control"),
    ("pins", "make test-pins"),
    ("top", "make test-top"),
    ("lint-update", "make lint IMAGE=update"),
    ("lane-update", "make test-lane IMAGE=update"),
    ("tone-update", "make test-tone IMAGE=update"),
    ("top-update", "make test-top-update-ci"),
    ("growth", "make growth-ci"),
    ("planted", "make test-planted"),
    ("flow", "make test-flow"),
]

lock = threading.Lock()
results = {}


def run(name, command, logs, timeout):
    start = time.monotonic()
    log = logs / f"{name}.log"
    with log.open("w") as handle:
        try:
            code = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.monotonic() - start
    with lock:
        results[name] = (code, seconds)
        verdict = "PASS" if code == 0 else "FAIL"
        print(f"{verdict} {name} ({seconds:.0f} s, exit {code}, log {log.relative_to(ROOT)})", flush=True)
        if code != 0:
            tail = log.read_text(errors="replace").splitlines()[-25:]
            print("\n".join("    " + line for line in tail), flush=True)
    return code == 0


def chain(steps, logs, timeout):
    for name, command in steps:
        if not run(name, command, logs, timeout):
            for later, _ in steps[steps.index((name, command)) + 1:]:
                with lock:
                    results[later] = ("not run", 0.0)
                    print(f"FAIL {later} (not run, {name} failed)", flush=True)
            return


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args(argv)

    logs = ROOT / "build" / "ci"
    logs.mkdir(parents=True, exist_ok=True)
    tests = [step for step in TESTS if not args.only or step[0] in args.only]
    build = [step for step in BUILD_CHAIN if not args.only or step[0] in args.only]
    update = [step for step in UPDATE_CHAIN if not args.only or step[0] in args.only]

    builder = threading.Thread(target=chain, args=(build, logs, args.timeout))
    builder.start()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda steps: chain(steps, logs, args.timeout), [update] + [[step] for step in tests]))
    builder.join()

    expected = len(tests) + len(build) + len(update)
    passed = sum(1 for code, _ in results.values() if code == 0)
    failed = len(results) - passed
    if len(results) != expected:
        print(f"only {len(results)} of {expected} steps reported", flush=True)
        failed += expected - len(results)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
