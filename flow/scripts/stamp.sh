#!/bin/sh
# Content stamps for the flow's own stages.
#
#   stamp.sh check STAMP OUTPUT INPUT...   exit 0 when OUTPUT exists and the
#                                          inputs' checksums equal STAMP's
#   stamp.sh write STAMP INPUT...          record the inputs' checksums
#
# A stage is redone when the content of an input changes, not its date. A
# missing input makes the check fail, so the stage runs and reports it.
set -eu
action=$1
stamp=$2
shift 2
case "$action" in
  check)
    output=$1
    shift
    [ -f "$output" ] || exit 1
    [ -f "$stamp" ] || exit 1
    for input in "$@"; do
      [ -f "$input" ] || exit 1
    done
    md5sum "$@" | cmp -s - "$stamp"
    ;;
  write)
    md5sum "$@" > "$stamp.new"
    mv "$stamp.new" "$stamp"
    ;;
  *)
    echo "stamp.sh: unknown action $action" >&2
    exit 2
    ;;
esac
