#!/bin/bash
# Usage: flow/platform.sh TARGET_DIR
set -euo pipefail

source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
target=$1
withdrawn=fakeram7_256x256

# COPY THE KIT
rm -rf "$target.partial"
mkdir -p "$(dirname "$target")"
cp -a "$source_dir" "$target.partial"

# DROP THE WITHDRAWN MACRO
rm -f "$target.partial/lef/$withdrawn.lef" \
      "$target.partial/lib/NLDM/$withdrawn.lib" \
      "$target.partial/verilog/$withdrawn.v" \
      "$target.partial/verilog/$withdrawn.sv"
find "$target.partial" -name "$withdrawn.gds*" -delete

# The memory lists are JSON with comments, so the entry is cut out as text.
lists=$(grep -rl --include='*.cfg' "\"$withdrawn\"" "$target.partial" || true)
for list in $lists; do
    python3 - "$list" "$withdrawn" <<'PY'
import re, sys
path, name = sys.argv[1], sys.argv[2]
text = open(path).read()
entry = re.compile(r'\s*\{[^{}]*"name"\s*:\s*"' + re.escape(name) + r'"[^{}]*\}\s*,?')
text = re.sub(r',(\s*\])', r'\1', entry.sub('', text))
open(path, 'w').write(text)
PY
done

# CHECK THE COPY
left=$(grep -rl "$withdrawn" "$target.partial" || true)
if [ -n "$left" ]; then
    echo "platform: $withdrawn is still named in:" $left >&2
    exit 1
fi

rm -rf "$target"
mv "$target.partial" "$target"
echo "platform: $target holds asap7 without $withdrawn"
