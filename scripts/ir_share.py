import json
import sys
import tomllib

# each level's share of the 2.5% static drop stands in its limits
TOTAL = 2.5
SHARES = {}
for level in ("cabac_lane", "livenza_cabac"):
    with open(f"signoff/{level}.limits.toml", "rb") as limits_file:
        SHARES[level] = float(tomllib.load(limits_file)["limits"]["ir_drop_pct"])


def drop(path):
    with open(path) as report_file:
        report = json.load(report_file)
    return float(report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"])


def main():
    failures = []
    drops = {}
    for name, path in zip(SHARES, sys.argv[1:3]):
        try:
            drops[name] = drop(path)
        except (OSError, KeyError, TypeError, ValueError) as error:
            failures.append(f"no drop for {name} in {path} ({error!r})")
            continue
        status = "ok" if drops[name] <= SHARES[name] else "FAIL"
        if status == "FAIL":
            failures.append(f"{name} drops {drops[name]:.2f}%, its share is {SHARES[name]}%")
        print(f"{status}: {name} {drops[name]:.2f}% of the supply (share {SHARES[name]}%)")
    if len(drops) == len(SHARES):
        total = sum(drops.values())
        if total > TOTAL:
            failures.append(f"both levels drop {total:.2f}%, more than {TOTAL}%")
        print(f"{'ok' if total <= TOTAL else 'FAIL'}: both levels {total:.2f}% (at most {TOTAL}%)")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("ir_share: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
