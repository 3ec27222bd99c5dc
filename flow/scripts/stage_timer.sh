#!/usr/bin/env bash
# Stage timer

# Run one flow stage and print its start, end and peak memory
# The peak is that of the largest process of the stage, as wait4 reports
# it through GNU time. Each line also goes to STAGE_LOG.
set -u -o pipefail

label=$1
stage=$2
shift 2
log=${STAGE_LOG:-/dev/null}
mkdir -p "$(dirname "$log")"
peak_file=$(mktemp)

start=$(date +%s)
line="stage: $label $stage started $(date -u +%Y-%m-%dT%H:%M:%SZ)"
echo "$line"
echo "$line" >> "$log"

/usr/bin/time -f "%M" -o "$peak_file" "$@"
status=$?

end=$(date +%s)
peak_kb=$(tail -n 1 "$peak_file")
rm -f "$peak_file"
if ! [[ $peak_kb =~ ^[0-9]+$ ]]; then
  peak_kb=0
fi
elapsed=$((end - start))
line=$(printf "stage: %s %s ended %s after %d:%02d:%02d, peak %s GB, exit code %d" \
  "$label" "$stage" "$(date -u +%Y-%m-%dT%H:%M:%SZ)" \
  $((elapsed / 3600)) $((elapsed % 3600 / 60)) $((elapsed % 60)) \
  "$(awk -v kb="$peak_kb" 'BEGIN {printf "%.1f", kb / 1048576}')" "$status")
echo "$line"
echo "$line" >> "$log"
exit $status
