#!/usr/bin/env bash
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$(realpath -e "${1:-$repo/build/handoff}") || { echo "FAIL no view folder ${1:-$repo/build/handoff}"; exit 1; }
cd "$repo"

views=(renamer.lef renamer_ss.lib renamer_ff.lib renamer.v renamer.pins)
for view in "${views[@]}"; do
  [ -f "$source_dir/$view" ] || { echo "FAIL missing $source_dir/$view"; exit 1; }
done
command -v openroad >/dev/null || { echo "FAIL openroad not found"; exit 1; }
command -v python3 >/dev/null || { echo "FAIL python3 not found"; exit 1; }

work=$(mktemp -d "${TMPDIR:-/tmp}/handoff_damaged.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0

# PIN TO DAMAGE
first=$(awk '$1 == "south" { print $3; exit }' "$source_dir/renamer.pins")
first_layer=$(awk '$1 == "south" { print $2; exit }' "$source_dir/renamer.pins")
[ -n "$first" ] || { echo "FAIL no south pin in $source_dir/renamer.pins"; exit 1; }
first_pattern=$(printf '%s' "$first" | sed 's/[][]/\\&/g')
other_layer=$([ "$first_layer" = M6 ] && echo M4 || echo M6)

copy() {
  mkdir -p "$work/$1"
  for view in "${views[@]}"; do
    cp "$source_dir/$view" "$work/$1/" || { echo "FAIL cannot copy $view"; exit 1; }
  done
}

# name, expected outcome (pass or fail), pattern of the expected fault line
run_check() {
  local name=$1 expected=$2 pattern=$3
  local log="$work/$name.log"
  HANDOFF_DIR="$work/$name" openroad -threads 1 -no_init -no_splash -exit scripts/check_handoff.tcl >"$log" 2>&1
  local status=$?
  local last
  last=$(grep -E '^(PASS|FAIL) hand-off check' "$log" | tail -n 1)
  if [ "$expected" = pass ] && [ $status -eq 0 ] && [[ $last == PASS* ]]; then
    echo "PASS $name: check passed"
  elif [ "$expected" = fail ] && [ $status -ne 0 ] && [[ $last == FAIL* ]] && grep -qE "$pattern" "$log"; then
    echo "PASS $name: check failed ($(grep -E '^FAIL ' "$log" | grep -cv '^FAIL hand-off check') faults), $(grep -m 1 -E "$pattern" "$log")"
  else
    echo "FAIL $name: expected the check to $expected, exit $status, last line '${last:-none}'"
    grep -E '^FAIL ' "$log" | head -n 5
    failed=1
  fi
}

# UNDAMAGED
copy clean
run_check clean pass ""

# PIN MOVED TO ANOTHER LAYER
copy layer
if python3 - "$work/layer/renamer.lef" "$first" "$other_layer" <<'EOF'
import re, sys
path, pin, layer = sys.argv[1:]
text = open(path).read()
block = re.search(r"^\s*PIN %s\n.*?^\s*END %s\n" % (re.escape(pin), re.escape(pin)), text, re.M | re.S)
if not block:
    sys.exit("no PIN %s in %s" % (pin, path))
moved, count = re.subn(r"LAYER \S+ ;", "LAYER %s ;" % layer, block.group(0))
if count == 0:
    sys.exit("no LAYER in PIN %s" % pin)
open(path, "w").write(text[:block.start()] + moved + text[block.end():])
EOF
then
  run_check layer fail "^FAIL pin $first_pattern: on layer \{$other_layer\}"
else
  echo "FAIL layer: damage not applied"
  failed=1
fi

# PIN DELETED FROM THE FAST LIBERTY
copy liberty
if python3 - "$work/liberty/renamer_ff.lib" "$first" <<'EOF'
import re, sys
path, pin = sys.argv[1:]
text = open(path).read()
starts = [m.start() for m in re.finditer(r'^\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text, re.M)]
if len(starts) != 1:
    sys.exit("%d pin groups %s in %s" % (len(starts), pin, path))
depth = 0
for end in range(text.index("{", starts[0]), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
else:
    sys.exit("unbalanced pin group %s" % pin)
open(path, "w").write(text[:starts[0]] + text[end + 1:])
EOF
then
  run_check liberty fail "^FAIL Liberty renamer_ff: netlist port $first_pattern is not a pin"
else
  echo "FAIL liberty: damage not applied"
  failed=1
fi

# MACRO ONE SITE WIDER
copy size
if python3 - "$work/size/renamer.lef" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
if not size:
    sys.exit("no SIZE in %s" % path)
wider = "SIZE %.3f BY %s ;" % (float(size.group(1)) + 0.054, size.group(2))
open(path, "w").write(text[:size.start()] + wider + text[size.end():])
EOF
then
  run_check size fail "^FAIL size: "
else
  echo "FAIL size: damage not applied"
  failed=1
fi

# TWO SOUTH PINS SWAPPED
# The first south pin trades its shape with the next south pin on the same
# layer and with the same direction, so that only the order is broken.
copy order
if python3 - "$work/order/renamer.lef" "$work/order/renamer.pins" <<'EOF'
import re, sys
path, order = sys.argv[1:]
text = open(path).read()
south = [line.split() for line in open(order) if line.startswith("south ")]

def pin_block(name):
    block = re.search(r"^\s*PIN %s\n.*?^\s*END %s\n" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not block:
        sys.exit("no PIN %s in %s" % (name, path))
    return block

def direction(block):
    return re.search(r"DIRECTION (\w+)", block.group(0)).group(1)

first = pin_block(south[0][2])
partner = next((pin for edge, layer, pin in south[1:]
                if layer == south[0][1] and direction(pin_block(pin)) == direction(first)), None)
if partner is None:
    sys.exit("no south pin to swap with %s" % south[0][2])
second = pin_block(partner)
ports = [re.search(r"^\s*PORT\n.*?^\s*END\n", block.group(0), re.M | re.S) for block in (first, second)]
if None in ports:
    sys.exit("PORT missing")
swapped = [block.group(0)[:port.start()] + other.group(0) + block.group(0)[port.end():]
           for block, port, other in ((first, ports[0], ports[1]), (second, ports[1], ports[0]))]
pieces = sorted([(first.start(), first.end(), swapped[0]), (second.start(), second.end(), swapped[1])])
text = text[:pieces[0][0]] + pieces[0][2] + text[pieces[0][1]:pieces[1][0]] + pieces[1][2] + text[pieces[1][1]:]
open(path, "w").write(text)
EOF
then
  run_check order fail "^FAIL order on the south edge: "
else
  echo "FAIL order: damage not applied"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "FAIL damaged hand-off views: a case did not behave"
  exit 1
fi
echo "PASS damaged hand-off views: the clean copy passes and all four damaged copies fail"
