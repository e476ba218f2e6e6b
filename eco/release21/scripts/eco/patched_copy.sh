#!/usr/bin/env bash
# Patched copy of the frozen release 2.0 sources, from the repository root:
# scripts/eco/patched_copy.sh DEST PATCH...
set -euo pipefail
dest=$1
shift
folders="rtl rtl_models tb model tests"

# The copy is redone only when a source, a patch or this script has changed in content.
inputs=$( { find $folders -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | sort; printf '%s\n' "$@" scripts/eco/patched_copy.sh; } |
  while read -r file; do printf '%s  ' "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)
if [ -f "$dest/.inputs" ] && [ "$(cat "$dest/.inputs")" = "$inputs" ]; then
  echo "eco-src: $dest is up to date"
  exit 0
fi

rm -rf "$dest.new"
mkdir -p "$dest.new"
cp -a $folders "$dest.new/"
find "$dest.new" -name __pycache__ -prune -exec rm -rf {} +

# Patches go on in the order given, without fuzz, and each must apply whole.
for patch in "$@"; do
  if [[ ! $(basename "$patch") =~ ^[0-9]+_.*\.patch$ ]]; then
    echo "eco-src: $patch has no numeric prefix to give its place in the order"
    rm -rf "$dest.new"
    exit 1
  fi
  if ! output=$(patch -d "$dest.new" -p1 -F0 -N --batch --no-backup-if-mismatch -i "$PWD/$patch" 2>&1); then
    echo "$output"
    echo "eco-src: $patch does not apply to release 2.0 with the patches before it"
    rm -rf "$dest.new"
    exit 1
  fi
  echo "eco-src: applied $patch"
done

echo "$inputs" > "$dest.new/.inputs"
rm -rf "$dest"
mv "$dest.new" "$dest"
