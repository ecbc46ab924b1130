#!/usr/bin/env bash
# OpenROAD for the flow's stages, run so that a stage repeats byte for byte. The placer's and the tree builder's
# results depend on the order of objects in memory, which moves with the address-space layout: from one pdn.odb,
# one thread, two runs of the first global placement differed at its first iteration with the layout randomized,
# and gave identical placements with it fixed; a different environment or working folder moves the heap as well.
# So the run gets a fixed address-space layout (setarch -R) and an environment of PATH, HOME=/tmp and only the
# variables that the flow's Tcl scripts read (env(NAME) and env(PREFIX$suffix) in flow/ and scripts/), in sorted
# order; the variables of make (MAKEFLAGS with its jobserver, MAKELEVEL), of the shell and of the session never
# reach it. The thread count
# is the stage's pinned one (-threads on the command line). A checkout in another folder still places otherwise:
# the folder's path is on the heap too.
set -euo pipefail
here=$(cd "$(dirname "$0")/.." && pwd)
# names read as env(NAME), and families read as env(PREFIX$suffix), such as FLOOR_PINS_$side
mapfile -t names < <(grep -rhoE 'env\([A-Z0-9_]+\)' "$here/flow" "$here/scripts" | sed 's/^env(\(.*\))$/\1/' | LC_ALL=C sort -u)
mapfile -t prefixes < <(grep -rhoE 'env\([A-Z0-9_]+\$' "$here/flow" "$here/scripts" | sed 's/^env(\(.*\)\$$/\1/' | LC_ALL=C sort -u)
for prefix in "${prefixes[@]}"; do
  mapfile -t -O "${#names[@]}" names < <(compgen -e | grep "^$prefix")
done
mapfile -t names < <(printf '%s\n' "${names[@]}" | LC_ALL=C sort -u)
keep=("PATH=$PATH" "HOME=/tmp")
for name in "${names[@]}"; do
  case $name in PATH|HOME) continue ;; esac
  if [ -n "${!name+set}" ]; then
    keep+=("$name=${!name}")
  fi
done
exec env -i "${keep[@]}" setarch "$(uname -m)" -R openroad "$@"
