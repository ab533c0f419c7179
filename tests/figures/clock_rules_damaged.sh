#!/usr/bin/env bash
# scripts/check_clock_rules.py on a final DEF and on a copy in which the
# longest ruled segment of one clock net is written without its rule.
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
def=${1:-build/renamer/6_final.def}
[ -f "$def" ] || { echo "FAIL no DEF $def"; exit 1; }
work=$(mktemp -d "${TMPDIR:-/tmp}/clock_rules.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0

if python3 scripts/check_clock_rules.py "$def" > "$work/clean.log"; then
    echo "PASS clean: check passed"
else
    echo "FAIL clean: check failed on $def"
    tail -n 3 "$work/clean.log"
    failed=1
fi

python3 - "$def" "$work/damaged.def" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
lines = open(source).readlines()
inside = False
ruled = False
best = None
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
    elif line.startswith("END NETS"):
        break
    if not inside:
        continue
    text = line.strip()
    if text.startswith("- "):
        ruled = False
    if "NONDEFAULTRULE" in text:
        ruled = True
    if ruled and text.startswith(("+ ROUTED", "NEW ")) and " TAPER" not in text and "RECT" not in text:
        points = point.findall(text)
        if len(points) >= 2:
            (x0, y0), (x1, y1) = points[:2]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
            if best is None or length > best[0]:
                best = (length, index)
if best is None:
    sys.exit("no ruled segment to damage")
line = lines[best[1]]
lines[best[1]] = re.sub(r"^(\s*(?:\+ ROUTED|NEW) \S+)", r"\1 TAPER", line)
open(target, "w").writelines(lines)
PYTHON
[ -f "$work/damaged.def" ] || { echo "FAIL could not damage $def"; exit 1; }

if python3 scripts/check_clock_rules.py "$work/damaged.def" > "$work/damaged.log"; then
    echo "FAIL taper: check passed on a clock segment without its rule"
    failed=1
elif grep -q "segment without its rule" "$work/damaged.log"; then
    echo "PASS taper: $(grep -m1 'segment without its rule' "$work/damaged.log")"
else
    echo "FAIL taper: check failed without the expected line"
    tail -n 3 "$work/damaged.log"
    failed=1
fi

[ "$failed" -eq 0 ] && echo "PASS clock rule check on a damaged copy of $def"
exit "$failed"
