#!/bin/sh
# The stamp is rewritten only when the hash of its inputs changes, so that make redoes a
# stage when the content of its inputs changes, not their dates.
set -e
stamp=$1
shift
hashes=$(
  while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
      shift
      printf '%s\n' "$@"
      break
    fi
    if [ ! -f "$1" ]; then
      echo "stamp.sh: missing input $1" >&2
      exit 1
    fi
    sha256sum "$1" | cut -d' ' -f1
    shift
  done
)
new=$(printf '%s\n' "$hashes" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$new" > "$stamp"
fi
