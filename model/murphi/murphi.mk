# Murphi protocol models

MURPHI_RUN := model/murphi/check_model.sh
LINK_MODEL := model/murphi/sata_link.m
CACHE_MODEL := model/murphi/cache_pipeline.m

.PHONY: model model-link model-cache

model: model-link model-cache
	@echo "model: every run ended as expected"

# link protocol, the design and then each broken variant
model-link:
	$(MURPHI_RUN) link $(LINK_MODEL)
	$(MURPHI_RUN) link_old_plan_livelock $(LINK_MODEL) --set VARIANT=DEVICE_BACKS_OFF \
	  --set BACKOFF_LIMIT=4 --set STRICT_FRAMING=0 \
	  --expect "X_RDY collisions repeat without a frame" --cycle backoffs
	$(MURPHI_RUN) link_old_plan_stale_r_rdy $(LINK_MODEL) --set VARIANT=DEVICE_BACKS_OFF \
	  --set BACKOFF_LIMIT=4 --expect "unexpected primitive before R_RDY"
	$(MURPHI_RUN) link_no_flush $(LINK_MODEL) --set VARIANT=KEEP_TX_FIFO_ON_RESET \
	  --expect "first FIS after COMRESET is not the signature"
	$(MURPHI_RUN) link_escape_in_wait $(LINK_MODEL) --set VARIANT=ESCAPE_IN_WAIT \
	  --max-errors 500 --expect "failure reported for a delivered FIS" \
	  --expect "FIS delivered after its sender gave up on it"
	$(MURPHI_RUN) link_wait_ignores_sync $(LINK_MODEL) --set VARIANT=WAIT_IGNORES_SYNC \
	  --expect "liveness property"
	$(MURPHI_RUN) link_requeue_at_tail $(LINK_MODEL) --set VARIANT=REQUEUE_AT_TAIL \
	  --expect "FIS delivered out of order"
	$(MURPHI_RUN) link_ignores_crc $(LINK_MODEL) --set VARIANT=RECEIVER_IGNORES_CRC \
	  --expect "corrupt FIS delivered"
	$(MURPHI_RUN) link_skip_sof $(LINK_MODEL) --set VARIANT=SKIP_SOF \
	  --expect "unexpected primitive after R_RDY"
	$(MURPHI_RUN) link_accept_held $(LINK_MODEL) --set VARIANT=ACCEPT_HELD \
	  --expect "FIS accepted twice"
	$(MURPHI_RUN) link_r_ok_as_r_err $(LINK_MODEL) --set VARIANT=ROK_READ_AS_RERR \
	  --expect "failure reported for a delivered FIS"
	$(MURPHI_RUN) link_bad_end_r_ok $(LINK_MODEL) --set VARIANT=BADEND_SENDS_ROK \
	  --expect "R_OK for a FIS that was not delivered"
	$(MURPHI_RUN) link_resend_after_hold $(LINK_MODEL) --set VARIANT=RESEND_AFTER_HOLD \
	  --expect "data word lost or repeated"

# cache pipeline, three configurations of the design and then each broken variant
model-cache:
	$(MURPHI_RUN) cache_one_lba $(CACHE_MODEL) --set LBAS=1
	$(MURPHI_RUN) cache_two_lbas $(CACHE_MODEL) --set ABORTS=0
	$(MURPHI_RUN) cache_two_cleaners $(CACHE_MODEL) --set LBAS=1 --set ABORTS=0 --set CLEANERS=2
	$(MURPHI_RUN) cache_no_supersede_check $(CACHE_MODEL) --set LBAS=1 \
	  --set VARIANT=NO_SUPERSEDE_CHECK --expect "a mapped frame holds the current data"
	$(MURPHI_RUN) cache_no_supersede_check_reads $(CACHE_MODEL) --set LBAS=1 \
	  --set VARIANT=NO_SUPERSEDE_CHECK --set TABLE_INVARIANTS=0 \
	  --expect "read returns data that was never current"
	$(MURPHI_RUN) cache_free_pinned_old $(CACHE_MODEL) --set LBAS=1 \
	  --set VARIANT=FREE_PINNED_OLD --expect "pin count matches the open readers"
	$(MURPHI_RUN) cache_free_pinned_old_reads $(CACHE_MODEL) --set ABORTS=0 \
	  --set VARIANT=FREE_PINNED_OLD --set TABLE_INVARIANTS=0 --max-errors 100000 \
	  --expect "pinned frame was freed" --expect "read returns another LBA's data" \
	  --expect "read returns data that was never current"
	$(MURPHI_RUN) cache_no_forwarding $(CACHE_MODEL) --set LBAS=1 \
	  --set VARIANT=NO_FORWARDING --expect "pin count matches the open readers"
	$(MURPHI_RUN) cache_skips_drain $(CACHE_MODEL) --set LBAS=1 \
	  --set VARIANT=SLOW_SKIPS_DRAIN --expect "pin count matches the open readers"
	$(MURPHI_RUN) cache_abort_skips_commit_wait $(CACHE_MODEL) --set LBAS=1 \
	  --set VARIANT=ABORT_SKIPS_COMMIT_WAIT --expect "a frame has at most one owner"
	$(MURPHI_RUN) cache_abort_skips_commit_wait_reads $(CACHE_MODEL) --set LBAS=1 \
	  --set VARIANT=ABORT_SKIPS_COMMIT_WAIT --set TABLE_INVARIANTS=0 \
	  --expect "discard of a frame that is not filling from host"
	$(MURPHI_RUN) cache_evict_ignores_pins $(CACHE_MODEL) --set LBAS=1 \
	  --set VARIANT=EVICT_IGNORES_PINS --expect "pin count matches the open readers"
	$(MURPHI_RUN) cache_wb_done_remaps $(CACHE_MODEL) --set LBAS=1 \
	  --set VARIANT=WB_DONE_REMAPS --expect "every frame is accounted for"
	$(MURPHI_RUN) cache_discard_loses_frame $(CACHE_MODEL) --set LBAS=1 \
	  --set VARIANT=DISCARD_LOSES_FRAME --expect "free list matches the frame table"
	$(MURPHI_RUN) cache_evict_keeps_map $(CACHE_MODEL) --set LBAS=1 \
	  --set VARIANT=EVICT_KEEPS_MAP --expect "the map names no free frame"
	$(MURPHI_RUN) cache_fill_waits_for_pins $(CACHE_MODEL) --set LBAS=1 \
	  --set VARIANT=FILL_WAITS_FOR_PINS --expect "liveness property"
	$(MURPHI_RUN) cache_error_retired $(CACHE_MODEL) --set LBAS=1 \
	  --set VARIANT=ERROR_RETIRED --expect "read returns a failed fill"
	$(MURPHI_RUN) cache_evict_trusts_command_lba $(CACHE_MODEL) --set ABORTS=0 \
	  --set VARIANT=EVICT_TRUSTS_COMMAND_LBA --expect "the map names no free frame"
	$(MURPHI_RUN) cache_overlapped_write_backs $(CACHE_MODEL) --set LBAS=1 \
	  --set ABORTS=0 --set CLEANERS=2 --set VARIANT=WB_START_IGNORES_HELD \
	  --expect "a clean or unmapped LBA has its current data on media"
