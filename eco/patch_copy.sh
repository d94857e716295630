#!/bin/sh
# ============================================================================
# patch_copy.sh
# Patched copy of rtl/ and tb/ under a lock
# ============================================================================

# Usage: patch_copy.sh COPY PATCH... -- INPUT...
# Several make runs can ask for the copy at once, so the check and the
# rebuild hold a lock on the copy's folder.
set -e
copy=$1
shift
patches=""
while [ "$1" != "--" ]; do
  patches="$patches $1"
  shift
done
shift
mkdir -p "$copy"
exec 9> "$copy/.lock"
flock 9

# The stamp holds the sources and patches, and the copy as made from them
content() {
  (cd "$copy" && find rtl tb -type f 2> /dev/null | sort | xargs -r sha256sum | sha256sum)
}

sha256sum "$@" | sha256sum > "$copy/patched.sha256.new"
if [ -f "$copy/patched.sha256" ] && [ "$(head -n 1 "$copy/patched.sha256")" = "$(cat "$copy/patched.sha256.new")" ] \
    && [ "$(sed -n 2p "$copy/patched.sha256")" = "$(content)" ]; then
  rm "$copy/patched.sha256.new"
  exit 0
fi

rm -rf "$copy/rtl" "$copy/tb" "$copy/patched.sha256"
cp -r rtl tb "$copy/"
for patch in $patches; do
  if ! patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d "$copy" < "$patch"; then
    echo "$patch does not apply"
    rm -f "$copy/patched.sha256.new"
    exit 1
  fi
done
content >> "$copy/patched.sha256.new"
mv "$copy/patched.sha256.new" "$copy/patched.sha256"
echo "== patched copy in $copy"
