#!/bin/sh
# Plants one bug at a time in a copy of the firmware and checks that the
# host model test fails on each
set -eu

out=build/ctl/fw_mutants
mkdir -p "$out"
sources="events.c host.c queue.c cache.c media.c identify.c flash.c"

# name ~ file ~ text ~ replacement
mutants='missed-not-read-again~media.c~&& read_again(request) == 0~&& 0
core90-reset-unnoticed~events.c~(level & 0x7FFFu) == FREE_LEVEL) return 0;~1) return 0;
no-error-set-device-bits~host.c~if (failure.tag == NO_TAG)~if (0)
position-not-a-track-lower~media.c~if (wrap) position -= track;~if (wrap) position += 0;
non-queued-before-tag-done~host.c~for (uint32_t i = 0; i < 8 && queue_open_tags() != 0; i++) events_poll();~;
read-frame-posted-unfilled~queue.c~if (media_read(lba, frame, tag, slot) != 0) {~if (media_read(lba, frame, tag, slot) != 0 || (frame |= FRAME_READY, 0)) {
read-ring-past-cap~queue.c~room = frame_room < extent_room ? frame_room : extent_room;~room = BATCH;
reused-tag-one-poll~queue.c~if (tags[tag].state != TAG_IDLE) events_drain(tag);~if (tags[tag].state != TAG_IDLE) events_poll();
refused-before-error~host.c~if (ncq_state == NCQ_ABORTING && queued) {~if (0) {
fis-words-after-fault~host.c~for (; sent < count + length && !faulted_since(mark); sent++)~for (; sent < count + length; sent++)
fis-broken-buffer-kept~host.c~        reg_write(LINK_FIS_SEND, 1);~        if (!faulted_since(mark)) reg_write(LINK_FIS_SEND, 1);
fis-not-tried-again~host.c~if (sent != 1) return -1;~return -1;'

echo "$mutants" | while IFS='~' read -r name file text replacement; do
  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp fw/src/*.c "$dir/"
  python3 - "$dir/$file" "$text" "$replacement" <<'PY'
import sys
path, text, replacement = sys.argv[1:4]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"fw_mutate: '{text}' found {source.count(text)} times in {path}")
open(path, "w").write(source.replace(text, replacement))
PY
  files=""
  for f in $sources; do files="$files $dir/$f"; done
  gcc -O1 -g -w -DHOST_TEST -Ifw/include -o "$dir/fw_model_test" tests/unit/ctl/dev/fw_model_test.c $files
  if "$dir/fw_model_test" > "$dir/test.log" 2>&1; then
    echo "fw_mutate: $name MISSED"
    echo missed >> "$out/missed"
  else
    echo "fw_mutate: $name caught: $(grep -m1 FAIL "$dir/test.log")"
  fi
done

if [ -f "$out/missed" ]; then
  rm -f "$out/missed"
  exit 1
fi
echo "fw_mutate: every planted bug caught"
