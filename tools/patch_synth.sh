#!/bin/bash
# Patch synthesis onto the spares' functions
# usage: patch_synth.sh MODULE_V OUT_V "ALLOWED CELLS" LIBERTY...
# Every cell of the libraries but the allowed ones is left out, so the patch
# maps onto the functions that the spare clusters hold. The patch is timed
# by PATCH_SDC where given, else at the core period with its ports taking a
# fifth of it.
set -euo pipefail
module=$1
out=$2
allowed=" $3 "
shift 3
libs=()
dont_use=()
for lib in "$@"; do
  libs+=(--lib "$lib")
  for cell in $(zcat -f "$lib" | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p'); do
    [[ "$allowed" == *" $cell "* ]] || dont_use+=(--dont-use "$cell")
  done
done
echo "patch_synth: ${#libs[@]} library arguments, $(( ${#dont_use[@]} / 2 )) cells left out"
timing=(--period 1250)
[[ -n "${PATCH_SDC:-}" ]] && timing=(--sdc "$PATCH_SDC")
gatesyn --top eco_patch "${libs[@]}" "${dont_use[@]}" "${timing[@]}" --goal speed --effort high \
  --same-polarity --threads 4 -o "$out" "$module"
