#!/usr/bin/env python3
"""Pass when a sign-off report fails exactly the named checks or items, and nothing else."""
import json
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: expect_failures.py REPORT CHECK[:ITEM]...")
    try:
        report = json.load(open(sys.argv[1]))
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"expect-failures: FAIL: {sys.argv[1]} cannot be read ({error})")
    expected = set(sys.argv[2:])
    failed = set()
    for name, check in checks.items():
        if check.get("status") in ("pass", "n/a"):
            continue
        failed.add(name)
        for item in check.get("items", []):
            if item.get("status") not in ("pass", "n/a"):
                failed.add(f"{name}:{item['name']}")
                print(f"expect-failures: {name}:{item['name']}: {item.get('text', '')}")
    missing = {name for name in expected if name not in failed}
    unexpected = {name for name in failed if name not in expected and name.split(":")[0] not in expected}
    unexpected -= {name.split(":")[0] for name in expected}
    if missing or unexpected:
        for name in sorted(missing):
            print(f"expect-failures: expected to fail and did not: {name}")
        for name in sorted(unexpected):
            print(f"expect-failures: failed and was not expected to: {name}")
        raise SystemExit("expect-failures: FAIL")
    print(f"expect-failures: PASS, exactly {', '.join(sorted(expected))} failed")


if __name__ == "__main__":
    main()
