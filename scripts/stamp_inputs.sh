#!/bin/sh
# usage: stamp_inputs.sh STAMP FILE...
# Writes the SHA-256 of every FILE to STAMP, as sha256sum prints them, and prints the
# name of STAMP for make. STAMP keeps its date while its content stays the same.
set -e
stamp=$1
shift
if [ $# -eq 0 ]; then
  echo "stamp_inputs.sh: no inputs for $stamp" >&2
  exit 1
fi

# missing inputs go to make, which stops on them where they are needed
missing=
for file in "$@"; do
  [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  echo $missing
  exit 0
fi

# Kit files are named from $PDK_ROOT, so that the same kit at another path gives the
# same stamp.
mkdir -p "$(dirname "$stamp")"
part=$stamp.$$
sha256sum -- "$@" > "$part"
sed -i "s|  ${PDK_ROOT:-/dev/null}/|  \$PDK_ROOT/|" "$part"
if [ -f "$stamp" ] && cmp -s "$part" "$stamp"; then
  rm -f "$part"
else
  # A first stamp takes the date of the newest input, so that results built before
  # stamping are judged by date once, as before.
  if [ ! -f "$stamp" ]; then
    touch -r "$(ls -t -- "$@" | head -n 1)" "$part"
  fi
  mv -f "$part" "$stamp"
fi
echo "$stamp"
