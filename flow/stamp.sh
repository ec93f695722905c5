#!/bin/sh
stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"

# paths count from the build folder, so that a build folder can be moved or linked
{
  printf '%s\n' "$settings"
  sha256sum "$@"
} | sed "s|${STAMP_ROOT:-/nonexistent}/||g" > "$stamp.new" || exit 1
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
