Hamal-CHT interface
===================

This page gives what is seen at the ports and registers of ``hamal_cht``,
fully enough to verify the block from. Where two requests can meet on one
address or resource, it gives the outcome.

Ports
-----

Every port is timed against ``sg13g2_buf_4`` as driver and 20 fF as load.

=================== ===== ===== ======= ==========================================
Port                Dir   Bits  Clock   Meaning
=================== ===== ===== ======= ==========================================
clk                 in    1             tracker clock, 120 MHz
rst_n               in    1     async   tracker reset, active low
s_axis_tdata        in    32    clk     symbol: I in 15:0, Q in 31:16, each a sign-extended 10-bit value
s_axis_tuser        in    2     clk     bit 0 frame start, bit 1 header is PN945 (read with bit 0)
s_axis_tvalid       in    1     clk     symbol valid
s_axis_tready       out   1     clk     symbol accepted
m_axis_tdata        out   64    clk     output beat
m_axis_tlast        out   1     clk     last beat of a set
m_axis_tvalid       out   1     clk     beat valid
m_axis_tready       in    1     clk     beat accepted
pclk                in    1             APB clock, 50 MHz, unrelated to clk
preset_n            in    1     async   APB reset, active low
apb_psel            in    1     pclk    APB select
apb_penable         in    1     pclk    APB enable
apb_pwrite          in    1     pclk    APB write
apb_paddr           in    8     pclk    byte address, bits 1:0 ignored
apb_pwdata          in    32    pclk    write data
apb_prdata          out   32    pclk    read data
apb_pready          out   1     pclk    transfer done
apb_pslverr         out   1     pclk    transfer error
bist_en             in    1     clk     memory test mode
bist_sel            in    3     clk     memory select (table below)
bist_wen            in    1     clk     write request
bist_ren            in    1     clk     read request
bist_addr           in    9     clk     word address
bist_din            in    64    clk     write data
bist_dout           out   64    clk     read data
test_mode           in    1             scan test mode (pclk registers on clk)
scan_en             in    1     clk     scan shift enable
scan_in             in    8     clk     scan chain inputs
scan_out            out   8     clk     scan chain outputs
=================== ===== ===== ======= ==========================================

Symbol input
------------

A symbol is taken on every rising ``clk`` edge with ``s_axis_tvalid`` and
``s_axis_tready`` both high. Bits 15:10 and 31:26 of ``s_axis_tdata`` are the
sign extension and are not read. ``s_axis_tready`` is low while the clk
logic is in reset (``rst_n`` or ``bist_en``) and after it until the first
configuration copy has arrived; otherwise it is high in every cycle, so the
input never stalls.

The block is rated for symbols at a mean of 7.56 Msym/s, one every
1000/63 = 15.873 ``clk`` cycles. Symbols may come on consecutive edges, but
each frame start must be accepted at least 17,684 ``clk`` cycles after body
symbol 294 of the frame before it if that frame has a PN945 header, and at
least 5,283 cycles after body symbol 174 if it has a PN420 header (body
symbols counted from 1). Faster input is not allowed. A frame start that
comes sooner can start the next correlation before the previous header has
been matched, so the tracked slots are lost and a body can leave early, out
of order or with no valid slots.

These limits hold for ``TAPS`` = 12 and are bounds counted from the RTL, not
measurements. The two symbols complete the last ring word that the
correlator reads for the header. From there the limit covers the rest of
the correlation and the work on the header that must end before the next
frame start:

=============================================================== ====== =====
Cycles after the last symbol that the correlator reads          PN945  PN420
=============================================================== ====== =====
correlation passes, each started once its samples are in        16,627 4,226
read-out, ranking, matching, 12 continuing RLS slots, release   1,057  1,057
total                                                           17,684 5,283
=============================================================== ====== =====

A pass takes one cycle per sample, 526 (PN945) or 270 (PN420), plus 7
cycles to start and at most 2 cycles lost to ingress writes on the bank
that it reads. The first pass's samples are complete 495 symbols (PN945) or
240 (PN420) before the last one's, and the count starts every later pass
right after the one before it. If the output holds up the matching, the
matching starts at the latest 4 cycles after the symbol with which the
ingress overruns the waiting body. That symbol comes at least 1,834 symbols
before the next frame start, and the header's work ends 1,036 cycles after
it, so the output does not change the limits.

The 1,400-period deadline of the tap output holds at the mean rate, where
1,400 periods are 22,222 cycles. Input that stays faster than the mean after
a header can bring the ingress to the waiting body before it leaves, which
is an overrun.

A reset reaches the ports with a delay. From the first ``clk`` edge that
samples ``rst_n`` low (or ``bist_en`` high), ``s_axis_tready`` and
``m_axis_tvalid`` are low after at most four edges, counting that one: two
in the synchronizer, one in the unit's reset register and one in the port
register. ``bist_en`` passes one register instead of the synchronizer, so
it takes at most three. Before that they may still show the state from
before the reset, or any value after power-up.

After reset the block hunts: it drops symbols until one carries the frame
start flag, which begins frame 0. It then counts the header (420 or 945
symbols, from ``s_axis_tuser[1]`` of the frame start) and the 3,780-symbol
body, and expects the next frame start on the following symbol. A frame
start flag at any other symbol is ignored. If the expected frame start is
missing, the block loses lock: it counts a sync error, drops that symbol and
the body waiting for its next header, empties the tracked slots and hunts
again. A body that is already leaving goes on in full, with the tap set and
valid-slot count it started with. The frame number restarts only at reset.

Tap output
----------

Every body symbol leaves as one set of ``TAPS``/2 + 1 beats: a symbol beat,
then one beat per pair of tap slots. ``m_axis_tlast`` marks the last beat.
With ``m_axis_tready`` held high a set takes exactly ``TAPS``/2 + 1 cycles,
and sets of one body follow each other with no gap.

Symbol beat:

======= ============================================================
Bits    Content
======= ============================================================
15:0    I of the symbol, sign-extended from 10 bits
31:16   Q of the symbol, sign-extended from 10 bits
43:32   body position s, 0 to 3779
47:44   frame number of the body, modulo 16
52:48   number of valid slots
63:53   zero
======= ============================================================

Tap beat k (k = 1 .. ``TAPS``/2) carries slot 2k-2 in bits 31:0 and slot
2k-1 in bits 63:32, each as

======= ============================================================
Bits    Content
======= ============================================================
10:0    tap I, 11-bit two's complement
21:11   tap Q
30:22   delay in symbols
31      valid
======= ============================================================

An empty slot is sent as 32 zero bits.

The bodies of one lock leave in order, body n after header n+1 has been
processed. The first set of body n leaves at most 1,400 symbol periods
after the last sample of header n+1 (PN945; PN420 is sooner).

Every header is matched and updated, whatever the output does. A stall on
``m_axis_tready`` does not hold up the ingress, so a long stall loses sets
in two ways, each counted as one overrun:

- When the ingress reaches the next unread word of the body in progress,
  that body ends after the set in progress. The sets already sent are
  correct.
- When the ingress reaches the first word of a body that waits for the
  next header and has not started, that body is dropped without a set. The
  header that follows it is still matched and updated. If the output is
  still busy when that header is matched, it loads no trajectories, so a
  set held by the stall ends with the taps it started with.

A body that the ingress has not reached leaves in full, after the header
that follows it and with that header's taps. For example, with PN945 frames
and ``m_axis_tready`` low for 130,000 cycles from the first beat of body 1,
body 1 ends after its first set, body 2 is dropped, the overrun count is 2,
and body 3 leaves in full once header 4 has been processed.

Registers
---------

Registers are 32 bits wide at word addresses. Reads take no wait states,
except while the APB side is in reset, until the third pclk edge after
``preset_n`` rises, when ``apb_pready`` stays low. A write to MODE, THRESH
or FORGET applies from the first frame start taken at least 2 clk cycles
after the write completes, and never to a frame start taken before the
write completes or within 1 clk cycle of it.

======= ========= ====== ============= ==================================================
Offset  Name      Access Reset         Fields
======= ========= ====== ============= ==================================================
0x00    ID        RO     0x48434854    block identifier
0x04    MODE      RW     0x00000000    bit 0 hold: taps held at the newest header's value
0x08    THRESH    RW     0x00400000    energy threshold, 32 bits unsigned
0x0C    FORGET    RW     0x00000004    bits 3:0 m, forgetting factor 1 - 2^-m, 1 to 15
0x10    STATUS    RO     0x80000000    see below
0x14    PARAM     RO     TAPS          bits 4:0 the number of tap slots
======= ========= ====== ============= ==================================================

Body n-1 uses the MODE.hold value active in frame n, when its trajectories
are loaded.

STATUS is a copy of tracker state that crosses from clk continuously. With
clk at 120 MHz and pclk at 50 MHz it is at most 11 pclk cycles old when a
read takes it.

======= ============================================================
Bits    Content
======= ============================================================
7:0     frame starts accepted since reset, modulo 256
15:8    overruns since reset, saturating at 255
23:16   sync errors since reset, saturating at 255
28:24   valid tap slots as left by the delay matching of the latest
        header. The count changes within 2 ``TAPS`` + 2 clk cycles
        after that matching starts and can pass through other values
        meanwhile. Matching starts when the header's correlation has
        ended and the output is idle (no body in progress and no beat
        held on the port), or at once if no body waits for the header.
29      zero
30      a configuration copy is open
31      the tracker is in reset or waits for its first configuration
======= ============================================================

The reset value of STATUS holds until the first status copy arrives.

Unused bits read as zero. A write to a read-only register, a write of 0 to
m, or any access to an unmapped offset completes with ``apb_pslverr`` high
and changes nothing; such a read returns zero. An access that ends in
``apb_pslverr`` completes at once, also while the tracker is in reset or a
copy is open.

Outside the APB reset, a read completes in its first access cycle. A write
to MODE, THRESH or FORGET completes when the configuration copy it starts
can begin: while the
tracker is in reset or a copy is open, ``apb_pready`` stays low. The written
value is in the APB register, and so visible to reads, from the cycle the
write completes.

Memory test
-----------

======== ================================================================
bist_sel Macro
======== ================================================================
0 to 3   u_ring0 to u_ring3
4        u_cir
5        u_hist (bist_addr[8] ignored)
6        u_cir, writes only bits 31:0
7        u_cir, writes only bits 63:32
======== ================================================================

While ``bist_en`` is high the tracker is held in reset and the memory test
owns all six macros. A request (``bist_wen`` or ``bist_ren`` high, with
``bist_sel``, ``bist_addr`` and ``bist_din``) is taken in every cycle; the
port is registered at the edge and again in the memory wrapper. A write
presented in cycle t is in the macro after edge t+3. Read data of a request
in cycle t is on ``bist_dout`` in cycle t+5 and holds until the next read
data. ``bist_en`` must be high for one cycle before the first request, and
requests with ``bist_en`` low are ignored. A request with ``bist_wen`` and
``bist_ren`` both high is a write-through in the macro. The word is written,
and the whole word as it stands after the write is on ``bist_dout`` in cycle
t+5.

Selects 6 and 7 let the memory test show a write mask bit that is stuck:
write a word, write the other half with select 6 or 7, and read back.

When requests meet
------------------

======================================================== ==================================================================
Case                                                     Outcome
======================================================== ==================================================================
ingress write and correlator or egress read on one bank  the write goes first, the read a cycle later; no data is lost
correlator and egress read in the same cycle             the correlator goes first; the egress keeps a two-word queue
APB write to a configuration register during a copy      ``apb_pready`` low until the copy ends, then the write completes
APB write while the tracker is in reset                  ``apb_pready`` low until the tracker is out of reset and its copy is done
two configuration writes before a frame start            the tracker applies the last copy it has at the frame start
APB read during a copy                                   answered at once from the APB registers
``bist_en`` raised in mid-frame                          tracker reset at once, output set cut, input refused; on leaving BIST the tracker hunts for the next frame start
memory test and a functional access                      cannot meet, the tracker is in reset during the test
ingress reaches the next unread word of the active body  overrun, the body ends after the set in progress (see Tap output)
ingress reaches the first word of the waiting body       overrun, the body is dropped and its header still processed (see Tap output)
``rst_n`` during an output set                           the set is cut, and ``m_axis_tvalid`` is low within four edges, counting the first edge that samples ``rst_n`` low (see Symbol input)
``preset_n`` during a configuration copy                 the clk side may take the old copy once more; the APB side then sends the defaults
======================================================== ==================================================================
