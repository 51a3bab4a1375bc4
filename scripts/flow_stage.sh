#!/usr/bin/env bash
# Flow stage by content
set -euo pipefail

# Read the stage, its stamp folder, the previous stage, its output and inputs, then the command after --

stage=$1
stamp_dir=$2
previous=$3
output=$4
shift 4
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
shift

# Key the stage on its inputs' content, the previous stage's key and the flow settings
mkdir -p "$stamp_dir"
stamp=$stamp_dir/$stage.key
key=$({
  echo "$stage"
  if [[ $previous != - ]]; then
    cat "$stamp_dir/$previous.key"
  fi
  sha256sum "${inputs[@]}"
  echo "${FLOW_SETTINGS:-}"
} | sha256sum | cut -d' ' -f1)

if [[ -f $stamp && $(cat "$stamp") == "$key" && -f $output ]]; then
  echo "flow: $stage is up to date ($output)"
  exit 0
fi

# Run the stage and record its key only when it succeeds
echo "flow: running $stage"
rm -f "$stamp"
start=$(date +%s)
"$@"
if [[ ! -f $output ]]; then
  echo "flow: $stage did not write $output" >&2
  exit 1
fi
echo "$key" > "$stamp"
echo "flow: $stage done in $(( $(date +%s) - start )) s"
