#!/usr/bin/env bash
set -euo pipefail

views=$1
out=$2
run=${HANDOFF_RUN:-"make handoff in a working checkout"}
release=${HANDOFF_RELEASE:-3.2}

# what the chip top receives
files=(
  "$views/trq.gds"
  "$views/trq.lef"
  "$views/trq_func_ss.lib"
  "$views/trq_func_ff.lib"
  "$views/trq_shift_ss.lib"
  "$views/trq_shift_ff.lib"
  "$views/trq.v"
  "$views/trq.spef"
  "$views/trq_func.sdc"
  "$views/trq_shift.sdc"
  scripts/count_rules.tcl
  doc/integration.rst
)

# sdc views as the chip reads them
scripts/check_sdc_view.sh "$views/trq_func.sdc" "$views/trq_shift.sdc" || exit 1

# copies of the final layout, which a stale view folder can hold from an earlier one
for name in gds v spef; do
  if ! cmp -s "$views/trq.$name" "$views/../11_final.$name"; then
    echo "FAIL $views/trq.$name is not the final layout's 11_final.$name"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"
for file in "${files[@]}"; do
  if [ ! -s "$file" ]; then
    echo "FAIL $file is missing or empty"
    exit 1
  fi
  cp "$file" "$out/"
done

# A tree with changes is named as such, since the commit alone would not rebuild it.
commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit with uncommitted changes"
fi

{
  echo "Periclase-TRQ hand-off views, release $release"
  echo "commit: $commit"
  echo "run: $run"
  echo "written: $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  echo
  echo "sha256                                                            bytes  file"
  for file in "${files[@]}"; do
    name=$(basename "$file")
    printf '%s %10d  %s\n' "$(sha256sum "$out/$name" | cut -d' ' -f1)" "$(stat -c %s "$out/$name")" "$name"
  done
} > "$out/MANIFEST"
cat "$out/MANIFEST"
