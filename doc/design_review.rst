=============
Design review
=============

The architecture was reviewed before design work by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. Each row
below is a fault shown by a failing case, with the fix taken and the test or
run that covers it. Rows DR-1 to DR-10 come from the first reading. Rows R2-1
to R2-5 come from a second reading, and their fixes are the decisions D1 to D5
of ``doc/specification.rst``. Rows R3-1 and R3-2 come from checking the
recovery bound and the reset rules against the landed units.

These figures were recomputed and close: the LUT and EBR sums, the pins per
bank, the PCLK and PLL input pins, both PLLs' VCO and phase detector ranges,
the SDRAM efficiency with refresh and row changes, the decoder and encoder time
per sector, and the HOLD threshold of the receive FIFO.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 25 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A queued write of more than 16,320 sectors keeps all its frames filling
       until the tag ends. The cache runs out of frames and the host times
       out. A COMRESET at sector 15,000 of it needs 15,000 discards, 167 us at
       90 MHz, past the 100 us bound.
     - high
     - Write data commits frame by frame. A tag holds at most 64 filling
       frames, and an abort releases at most 2,048 frames.
     - Top-level tests of a 65,536-sector WRITE FPDMA QUEUED at media rate
       and of a COMRESET in the middle of a long write, with RECOVERY_TIME
       against the bound.
     - The sequencer's part of the bound is proved (``formal/recovery``). The
       top-level COMRESET scenarios measured the engine's abort within
       2.1 us and the signature within 12.3 us (``runs/tb/top-
       level.md``), from states with few frames per tag. The
       65,536-sector write was run and reached 1,024 sectors, because the
       write-back ran at 17 % of the media rate (``runs/tb/full-length.md``).
   * - DR-2
     - The LBA-to-frame map does not fit in 32 KiB of firmware RAM (16,320
       entries need at least 64 KiB). A read-ahead fill of LBA 1100 that
       completes after a committed write to LBA 1100 replaces the newer frame.
     - high
     - The map is a hashed table in 64 SDRAM frames, changed only by the cache
       pipeline together with the frame state table. A fill whose LBA was
       superseded is dropped at its completion.
     - Murphi model of the cache pipeline with fill, commit, write-back and
       eviction on one LBA, and a top-level test of a read-ahead racing a
       write to the same LBA.
     - The Murphi cache model passes with fill, commit, write-back and eviction
       on one LBA (``runs/murphi/cache.md``). The top-level ``race``
       scenario runs; its result is in ``runs/tb/top-level.md``.
   * - DR-3
     - A COMRESET after 30 of a tag's 64 commits leaves 30 dirty frames that
       no map entry names. A read issued after a write's Set Device Bits can
       reach a stale map.
     - high
     - Each frame's commit is one pipeline step that changes state and map
       together. The abort waits for a commit already in the pipeline. A write
       tag enters the Set Device Bits mask only after its last commit.
     - Murphi model (abort against commit) and a top-level test of a COMRESET
       at each point of a commit, with the frame count conserved.
     - The Murphi cache model passes commit against abort
       (``runs/murphi/cache.md``). The top-level ``comreset_loaded``
       scenario runs; its result is in ``runs/tb/top-level.md``.
   * - DR-4
     - A COMRESET in the middle of an 8,192-byte Data FIS leaves about 500
       dwords in the transmit FIFO. After the PHY is ready the link sends them
       ahead of the signature and the host rejects the FIS.
     - high
     - The recovery sequencer flushes the transmit, receive and primitive
       FIFOs with both sides acknowledging before the signature is queued.
     - Top-level test of a COMRESET at each dword of a Data FIS in both
       directions, each followed by a clean signature within the bound.
     - Top-level ``comreset``: a COMRESET inside a Data FIS in both directions
       was followed first by a clean signature, at five dword positions
       rather than every one (``runs/tb/top-level.md``).
   * - DR-5
     - The device backed off on an X_RDY collision. The standard has the host
       back off. Both back off and collide again on each retry until the
       host times out.
     - high
     - The device keeps sending X_RDY until it receives R_RDY. The host model
       follows the standard's link state machine.
     - Murphi model of the link with both sides transmitting at once, and a
       top-level test of a Set Device Bits colliding with a new command.
     - The Murphi link model passes, and shows the old plan's livelock
       (``runs/murphi/link_livelock.md``). Top-level ``collision``: 16
       collisions, every command completed.
   * - DR-6
     - A reset of one domain alone drops data silently. A PLL_B lock loss
       flushes a write's SDRAM FIFOs and the tag completes with a stale frame.
       An NRZ clock stop during a media write flips the page toggle and the
       torn sector counts as written. A PLL_A lock loss restarts firmware
       without reloading its initialized data.
     - high
     - A transfer that crosses a domain in reset ends with an error to its
       owner. Cut fills go to the error state and cut media writes stay dirty.
       Toggle synchronizers reset at both ends together. The cache state lives
       in sdram125, a PLL_B loss is a device fault, and firmware copies its
       initialized data at each start.
     - Top-level tests of each domain's reset alone in mid-traffic and of an
       access in the first cycle after it ends, checked against the reference
       model.
     - Top-level ``reset_*`` scenarios reset each domain alone in mid-traffic;
       several fail, each cause listed in ``runs/tb/top-level.md`` and
       the README's known issues.
   * - DR-7
     - Auto-Activate was set on all DMA Setups. A host that had not enabled it
       waits for a DMA Activate while the device waits for data.
     - high
     - The A bit is set only after SET FEATURES enabled Auto-Activate, which
       IDENTIFY word 78 advertises. Otherwise a DMA Activate precedes the first
       Data FIS.
     - Top-level tests of queued writes with Auto-Activate enabled and
       disabled.
     - Top-level ``activate`` passes: Auto-Activate is set in the DMA Setup
       exactly when the host enabled it.
   * - DR-8
     - A 128 MiB read that misses takes the link at once and holds it at
       69.4 MB/s with HOLD while 31 hits wait. In the dual build two such reads
       reach about 93 MB/s of the 138.8 MB/s the heads deliver.
     - medium
     - A read piece's DMA Setup waits until READ_START frames of it are
       staged. Long reads go in pieces with non-zero buffer offsets when the
       host has enabled them.
     - Full-length Verilator run with long misses and short hits, reporting
       the link rate and the hits' latency.
     - Run and failing: the hits took 0.3 ms and more while the Data FISes
       ran at the full Gen1 rate, and the long reads ended with ABRT because
       firmware posted extents past the engine's 64-frame limit
       (``runs/tb/full-length.md``).
   * - DR-9
     - A registered multiplexer per bank port for each client costs about
       8,250 LUTs against 3,000 for the buffer, taking the dual build to about
       51,800 LUTs.
     - high
     - All writers share one 64-bit write bus and all readers one read bus,
       720 MB/s each against at most 310 MB/s, with a round-robin arbiter.
     - Out-of-context synthesis of the buffer with its LUT count, and a
       full-length run with both actuators and the host at full rate showing
       no client starved.
     - The buffer alone uses 3,386 LUT4 against 3,000
       (``runs/ooc/sector_buffer.md``). The official buffer testbench checks
       the grant bound. In the full-rate run no buffer client waited more
       than 3 cycles for a grant against the bound of 4, but the run fails
       because firmware serves read misses too slowly for the actuators to
       stream (``runs/tb/full-length.md``).
   * - DR-10
     - SDRAM data pads captured on CLKOS and launched on CLKOP need two clocks
       in one IOLOGIC, which the ECP5 does not have. The registers move to
       the fabric where nothing times them.
     - high
     - All SDRAM pad registers run on CLKOP. The phase goes to the forwarded
       clock (ODDRX1F from CLKOS) with DELAYF trim, and the SDRAM budget marks
       its assumed part figures.
     - Place and route of the dual build with each SDRAM pad register in its
       IOLOGIC, checked in the packed design, and the SDRAM budget.
     - ``tools/check_iologic.py`` passes on the packed dual and single builds
       in CI, with every SDRAM pad register in its IOLOGIC. The budget
       is in the specification, with assumed part figures.
   * - R2-1
     - A read tag can return another LBA's data. Tag 3 reads LBA 100 and
       misses, frame 7 fills from media and tag 3 names frame 7. Tag 4 writes
       LBA 100 into frame 9 and commits. The fill completes, is dropped and
       frame 7 is freed. Tag 6 fills frame 7 with LBA 500, and tag 3 sends it
       with good status. A hit fails the same way when a write supersedes its
       frame before it is streamed.
     - high
     - D1. Frames named by a read tag are pinned. A superseded or dropped
       pinned frame is retired and freed when its reader count returns to
       zero.
     - Murphi model of the cache pipeline with pins and the retired state, and
       a top-level test of the case above.
     - The RETIRED state is in the cache RTL, and the Murphi cache model checks
       that a reader of a superseded frame gets the old data. The top-
       level ``race`` result is in ``runs/tb/top-level.md``.
   * - R2-2
     - Descriptors from before a COMRESET run against the host's new commands.
       The mailbox and command queue keep their entries, the host reissues tag
       5 with another LBA and the engine takes the old descriptor. A flush is
       not enough, because firmware can post an old descriptor just after it.
     - high
     - D2. A recovery epoch advances at each abort, each queue entry carries
       one, and the engine and cache front end drop entries from an old epoch
       and release their frames.
     - Top-level test of a COMRESET with descriptors in the mailbox and a
       descriptor posted after the abort, then tag 5 reissued.
     - Top-level ``stale`` passes: descriptors and commands from before a
       COMRESET are refused by epoch.
   * - R2-3
     - Write data is committed before its CRC is checked. An 8,192-byte Data
       FIS with a bit error in its first 4 KiB makes LBA 100's frame dirty and
       mapped before the CRC fails.
     - high
     - D3. A frame commits only after each Data FIS that carried part of it
       has ended with a good CRC. On a bad CRC its frames are discarded and the
       tag fails through the NCQ error path.
     - Top-level test of the case above, then a read of LBA 100 returning the
       old data.
     - Top-level ``crc`` passes: the sectors of a Data FIS with a bad CRC keep
       their old data. The engine smoke test catches a planted commit
       before the verdict.
   * - R2-4
     - FUA writes, and writes with the write cache disabled, are reported
       complete while only in volatile SDRAM.
     - high
     - D4. Such tags are write-through. Firmware writes their frames back with
       priority and completes the tag when all its frames are on media.
     - Top-level test of a FUA write, checking that its Set Device Bits
       follows the media write of its last sector.
     - The engine's write-through path is covered by its smoke test. No top-
       level FUA scenario exists yet.
   * - R2-5
     - Two encoders reading the slot in codeword order (stride 19 bytes) need
       8,192 read bus words per 59 us against 5,310 cycles.
     - high
     - D5. The encoder reads each word once in stream order and keeps the 19
       parity states in a ring of registers, 514 words per sector.
     - Encoder unit test against the bit-exact model, and a full-length run
       with both actuators writing.
     - The official encoder testbench reads each word once and has the page
       ready 4,723 cycles after the source is taken, 89% of the
       5,310-cycle sector time.
   * - R3-1
     - Releases wait behind frame bursts. The engine can have 3 STAGEs and 4
       STOREs open at the cache, the media sequencers more, and the cache
       front end keeps up to 16 commands in one in-order queue. A COMRESET
       with the cache backlogged puts up to 16 bursts of 8.3 us ahead of the
       first DISCARD, and the abort takes about 155 us against the 100 us
       bound.
     - high
     - A DISCARD or UNPIN does not wait for bursts ahead of it unless one
       names its frame. The bound is then 41 us. The cache keeps a stronger
       form: copies run beside every other command, and the bound is 26.6 us.
     - Formal property on the recovery sequencer with that assumption, and a
       top-level test of a COMRESET with both actuators backlogging the
       cache.
     - Fixed in the cache. Under twelve open copies from three clients the
       unit's smoke test answers a DISCARD in 0.2 us and every map command
       in 1.5 us at most. No top-level recovery has yet started with a
       backlog of copies.
   * - R3-2
     - Acknowledged writes can be lost after a ctl50 reset, alone or with
       core90 on a PLL_A lock loss. The cache keeps its
       dirty frames, but firmware restarts without its record of them, and
       READ_STATE answers only the state and reader count. Firmware cannot
       learn their LBAs, so it never writes them back, and FLUSH CACHE EXT
       fails while they remain.
     - high
     - READ_STATE (or a new command) must answer the LBA of the frame's side
       record, so that firmware can rebuild its list of dirty frames. Not
       chosen yet.
     - Top-level test of a ctl50 reset with dirty frames, then FLUSH CACHE EXT
       and a media read-back of each LBA.
     - Not fixed. The top-level ``dirty_restart`` scenario shows the dirty
       frames never written back.