#!/usr/bin/env bash
# ECO tree build
set -euo pipefail

say() {
  echo "eco/apply: $*"
}

usage() {
  echo "usage: eco/apply.sh [--worktree] DEST" >&2
  exit 64
}

from=head
case ${1:-} in
  --worktree) from=worktree; shift ;;
  -*) usage ;;
esac
[[ $# -eq 1 ]] || usage

eco=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd -P)
repo=$(git -C "$eco" rev-parse --show-toplevel)
mkdir -p "$1"
dest=$(realpath "$1")

# The destination is emptied first, so refuse anything that holds the tree.
case $repo/ in
  "$dest"/*) say "refusing $dest, which holds the repository" >&2; exit 64 ;;
esac
rm -rf "$dest"
mkdir -p "$dest"

# Copy the committed tree, or the working tree without ignored files
if [[ $from == head ]]; then
  say "copying $(git -C "$repo" rev-parse --short HEAD) from $repo to $dest"
  git -C "$repo" archive HEAD | tar -x -C "$dest"
else
  say "copying the working tree of $repo to $dest"
  (cd "$repo" && git ls-files -z --cached --others --exclude-standard --deduplicate \
    | xargs -0 -I{} sh -c 'test -e "$1" && printf "%s\0" "$1"' _ {} \
    | tar --null -T - -c) | tar -x -C "$dest"
fi
say "$(find "$dest" -type f | wc -l) files copied"

# Apply the patches in name order
shopt -s nullglob
patches=("$eco"/*.patch)
if [[ ${#patches[@]} -eq 0 ]]; then
  say "no patches in $eco" >&2
  exit 1
fi
for file in "${patches[@]}"; do
  say "applying $(basename "$file")"
  status=0
  patch -d "$dest" -p1 --forward --batch --fuzz=0 < "$file" | sed 's/^/  /' || status=$?
  if [[ $status -ne 0 ]] || [[ -n $(find "$dest" -name '*.rej' -print -quit) ]]; then
    find "$dest" -name '*.rej' -exec sh -c 'echo "== $1"; cat "$1"' _ {} \;
    say "FAILED: $(basename "$file") did not apply to $dest" >&2
    exit 1
  fi
done
find "$dest" -name '*.orig' -delete
say "done, ${#patches[@]} patches applied in $dest"
