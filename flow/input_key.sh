#!/bin/sh
# ----------------------------------------------------------------------------
# input_key.sh: rewrite a stage's input key when its inputs change
# ----------------------------------------------------------------------------
# Usage: input_key.sh KEY [NAME=VALUE ...] [--] FILE ...
# The key lists a hash of every input file and setting. It is replaced only
# when that list changes, so its date tells make when the stage must run.

set -e
key=$1
shift
# A name of this run's own, so that two makes on one build folder do not
# write into one file (run 35: a site key came out with 3 of its 13 lines).
new=$key.new.$$
: > "$new"
while [ $# -gt 0 ]; do
  case $1 in
    --) shift; break ;;
    *=*) echo "setting $1" >> "$new"; shift ;;
    *) break ;;
  esac
done
for file in "$@"; do
  [ "$file" = FORCE ] && continue
  if [ ! -f "$file" ]; then
    echo "input_key.sh: missing input $file" >&2
    rm -f "$new"
    exit 1
  fi
  sha1sum "$file" >> "$new"
done
if cmp -s "$new" "$key"; then
  rm -f "$new"
else
  mv "$new" "$key"
fi
