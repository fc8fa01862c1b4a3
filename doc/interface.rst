quail-djt interface
===================

quail-djt takes jet cones and matched-track counts from the link layer, finds
for every cone its energy-weighted median time and its late-energy fraction,
matches it against four threshold sets, and sends the eight leading
candidates of each bunch crossing on a fixed-latency trigger stream. The
candidates of the last 512 crossings are kept and read out on a Level-1
accept. This document gives everything that is seen at the ports and
registers of ``djt_top``. The reference model under ``model/`` follows it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 735 ps (1.36 GHz).
   * - ``axi_aclk``
     - in
     - AXI4-Lite clock, 1,470 ps, made outside the block by dividing ``clk`` by
       two. Every rising edge of ``axi_aclk`` coincides with a rising edge of
       ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``axi_aresetn``
     - in
     - AXI reset, active low, asynchronous assertion.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - Scan chains. Chains 0 to 15 pass through tile pairs, 16 to 19 are the
       top's core chains and 20 is the AXI-clock chain.

Both resets are synchronized inside the block, so deassertion may come at
any time. A reset must be held for at least four cycles of its clock.

Cone streams
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Edge
     - Description
   * - ``cone_n_valid``
     - 8
     - north
     - Lane k carries a cone. Lanes 0 to 7 feed tiles 0 to 3, two lanes a tile
       (tile t takes lanes 2t and 2t+1).
   * - ``cone_n_index``
     - 56
     - north
     - 7-bit cone index within the tile, lane k in bits 7k+6:7k, 0 to 67.
   * - ``cone_n_cells``
     - 2,304
     - north
     - 288 bits a lane (lane k in bits 288k+287:288k). Cell j of a lane is in
       bits 18j+17:18j, energy in the low 10 bits (unsigned, 0.5 GeV), time in
       the high 8 bits (two's complement, 0.25 ns, relative to the crossing).
   * - ``cone_n_xid``
     - 12
     - north
     - Crossing ID of this cycle's words and marker.
   * - ``cone_n_last``
     - 1
     - north
     - End marker of crossing ``cone_n_xid`` on this stream.
   * - ``cone_s_*``
     - as north
     - south
     - The south stream. Its lanes 0 to 7 feed tiles 4 to 7.

Track stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Edge
     - Description
   * - ``trk_valid``
     - 16
     - west
     - Lane k carries a track word. Track lane k belongs to cone lane k, north
       lanes 0 to 7 and then south lanes 0 to 7 as lanes 8 to 15.
   * - ``trk_index``
     - 112
     - west
     - 7-bit cone index of the word, lane k in bits 7k+6:7k.
   * - ``trk_count``
     - 128
     - west
     - Lane k in bits 8k+7:8k: prompt track count in bits 3:0, displaced track
       count in bits 7:4.
   * - ``trk_xid``
     - 12
     - west
     - Crossing ID of this cycle's words and marker.
   * - ``trk_last``
     - 1
     - west
     - End marker of crossing ``trk_xid`` on the track stream.

Stream framing
--------------

Each of the three streams (north cones, south cones, tracks) is valid-only
and has no back-pressure. In every cycle all lanes of a stream share the
crossing ID. ``last`` is asserted with the final words of a crossing on that
stream, or alone when the stream has no word of that crossing. The valid bits
of a lone marker cycle are all 0.

The link layer keeps these rules:

* Crossing IDs count from 0 to 3,563 and then restart at 0, once every orbit.
  Every crossing is framed on every stream, empty ones included, in
  increasing order modulo 3,564.
* The words and the marker of one crossing on one stream lie within 34
  consecutive cycles, and a crossing starts on a stream no sooner than 34
  cycles after the previous crossing started there.
* For the same crossing the three streams may be offset from each other by
  up to 16 cycles, either way.
* Within a crossing, the cone indices on one lane strictly increase, and so
  do the track indices on one track lane.
* A cone index appears at most once in a tile in one crossing.
* A cone and its track word reach the block at most 16 cycles apart.
* A lone marker comes no later than the last word of that crossing on the
  other two streams. When no stream has a word of the crossing, the markers
  may come anywhere in their windows.
* A stream skips at most 12 crossings in a row (after lost markers, section
  Missing markers and stale words). After a longer jump the trigger stream
  is not defined until a core reset.

A cone and a track word of the same crossing with the same lane number and
cone index form a pair. A cone with no track word, or a track word with no
cone, is dropped and counted (see the error counters). A cone and a track
word that reach the block more than 16 cycles apart may not be paired, and
are then both dropped and counted.

Missing markers and stale words
-------------------------------

A lost marker must not stall a stream, so a crossing also closes on a
stream when a word or marker of a later crossing arrives on that stream.
Each tile sees only its own lanes of its cone stream and of the track
stream, and the markers of both streams. In a tile, a
crossing also closes on both streams 68 cycles after it first appeared on
either of them, and when either stream shows the crossing two after it.
Crossings close in order, so a crossing that a stream skipped entirely
closes there when the stream shows a later one. In a tile whose own lanes
and the markers of its two streams have shown neither a crossing nor any
later one, the crossing also closes, empty, once the crossings before it
have closed there and any of the three streams shows the crossing two after
it: within the rules above, nothing of it can come after that. Each crossing that closes on
a stream without that stream's marker counts once in ``MISSING_LAST_NORTH``,
``MISSING_LAST_SOUTH`` or ``MISSING_LAST_TRACK``, as tile 0 sees the north
and track streams and tile 4 the south stream. The record of such a crossing
is still sent, but the 28-cycle latency applies neither to it nor to a
crossing whose header waits behind its record, or behind records that wait
behind it, with the port busy from one to the next.

A word whose crossing has already closed in its tile is a stale word. It is
dropped and counted in ``STALE_WORDS``.

Start after a core reset
------------------------

After a core reset the engine does not take up the crossing that happens to
be on the streams, because the streams may be offset from each other. Once
the reset has been released in every tile, the top watches the three streams
until each has shown a crossing ID (a valid word or a marker), takes the
highest ID seen, adds two, and makes that crossing F the first crossing.
Every tile, the merger and the readout start at F. Words and markers of
earlier crossings are discarded without counting until their stream has
shown F or a later crossing in the tile; after that such a word is a stale
word. The first trigger record
after a reset is that of F, and ``STATUS`` shows F. With framed streams, F is
chosen within about 50 cycles of the release.

Cone processing
---------------

For each cone:

1. A cell qualifies when its energy is at least ``cell_threshold`` and its
   time lies between ``window_low`` and ``window_high``, both included.
   Unqualified cells count as zero energy.
2. S is the sum of qualified energies (14 bits, 0.5 GeV). L is the sum of
   qualified energies of cells whose time is above ``late_time`` (strictly
   later). A cone with S = 0 gives no candidate.
3. The cells are ordered by ascending time, ties to the lower cell index.
   The median time is the time of the first cell in that order at which
   twice the running sum of qualified energy, that cell included, is at least
   S.
4. The late fraction is floor(16 L / S), from 0 to 16.
5. The track word of the pair gives the prompt count P and the displaced
   count D.
6. Set k matches when it is enabled, E is at least ``energy_min``, the median
   time is at least ``time_min``, the fraction is at least ``fraction_min``,
   D is at least ``displaced_min``, and, if ``no_prompt`` is set, P is 0.
   E = (S + 1) >> 1 is the cone energy in 1 GeV units (at most 8,184).
7. A cone that matches at least one set is a candidate.

All time compares are signed. As an example, a cone with only cell 0 at time
-4 (8'hFC, energy 10) and cell 1 at time +4 (energy 10) has S = 20 and a
median time of -4, because 2 x 10 reaches 20 at cell 0.

A candidate is a 32-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:19
     - E, cone energy in 1 GeV units
   * - 18:11
     - median time, signed, 0.25 ns
   * - 10:4
     - cone index within the tile
   * - 3:0
     - match mask, bit k for set k

A real candidate never has a zero energy field or a zero mask. An empty slot
is all zeros.

Ranking
-------

Candidates rank by the full sum S, ties to the lower cone index. Across
tiles the cone index counts as 68 times the tile number plus the index
within the tile, so that a tie between tiles goes to the lower tile. Each
tile keeps the four best candidates of a crossing, and the top sends the
eight best of the 32 that the tiles keep.

Trigger stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``trig_valid``
     - 1
     - A beat is on ``trig_data``. No back-pressure.
   * - ``trig_last``
     - 1
     - Last beat of a record.
   * - ``trig_data``
     - 64
     - Record beat.

Every crossing from F on gives one record of five consecutive beats, in
crossing order, empty crossings included.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - crossing ID
   * - 21:12
     - delayed-jet count: all candidates of the crossing in all tiles, 0 to 544
   * - 25:22
     - fire bits, bit k set when the count of cones that match set k, over all
       tiles, is at least ``multiplicity`` of set k
   * - 29:26
     - number of non-empty candidate slots in the record, 0 to 8
   * - 53:30
     - tile of each slot, slot s in bits 32+3s:30+3s (0 for an empty slot)
   * - 63:54
     - 0

Beats 1 to 4 carry two candidates each: slot 2b-2 in bits 31:0 and slot
2b-1 in bits 63:32 of beat b. Slot 0 is the best. ``trig_last`` is asserted
with beat 4.

The header of a crossing leaves at most 28 cycles after the later of the
crossing's last cone, last track word and last marker. The engine takes 24
cycles. The crossing that follows the new crossing of a jump of J crossings
(every stream going from X straight to X + J, section Missing markers and
stale words) at once takes up to 24 + J - 9 cycles, within the 28-cycle
limit. When the previous crossing ended up to four cycles earlier, its
record is still on the port, and the header waits for it. Records never
overlap.

Level-1 accept and readout
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``l1a_valid``, ``l1a_ready``
     - 1, 1
     - Request handshake. A request is taken in a cycle with both high.
   * - ``l1a_xid``
     - 12
     - Crossing to read.
   * - ``ro_valid``, ``ro_ready``
     - 1, 1
     - Readout handshake. A beat is taken in a cycle with both high. While
       ``ro_valid`` is high and ``ro_ready`` low, the beat holds.
   * - ``ro_last``
     - 1
     - Last beat of a response.
   * - ``ro_data``
     - 64
     - Response beat.

Once ``l1a_valid`` is high, it stays high with the same ``l1a_xid`` until the
request is taken.

The request queue holds eight requests, and ``l1a_ready`` is low when it is
full. Requests are answered in the order taken. Each response is one header
beat and 16 data beats, whatever the status.

When a request leaves the queue, its status is decided against the newest
crossing that has closed in every tile, N. The age is (N - xid) modulo
3,564. A crossing is available when its age is at most 509, it has been
written to the buffer, and it closed after the last core reset. Crossings
are written in pairs, F with F+1, F+2 with F+3 and so on, so the newest
crossing is not yet written when it is the first of a pair. In that same cycle every tile's buffer is read, and all beats of the
response come from that read. A read that meets a buffer write is done one
cycle later, after the write.

The status is the first of these that applies. N counts from the last core
reset, and is 0 until the first crossing has been merged.

1. Status 2 when the age is over 509.
2. Status 3 when the age is at least the number of crossings merged since
   the last core reset.
3. Status 1 when the age is 0 and N is the first crossing of its pair.
4. Otherwise status 0.

.. list-table:: Readout header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - requested crossing ID
   * - 13:12
     - status: 0 available, 1 not yet written, 2 age over 509 (crossings not
       yet closed included), 3 closed before the last core reset or before F
   * - 15:14
     - 0
   * - 27:16
     - N, the newest closed crossing at the time of the decision
   * - 63:28
     - 0

Data beat 2t+1 (t = 0 to 7) holds tile t's slots 0 and 1 (slot 0 in bits
31:0), and beat 2t+2 its slots 2 and 3. These are the tile's four best
candidates as the tile kept them, before the merge. When the status is not
0, every data beat is 0. ``ro_last`` is asserted with data beat 16.

AXI4-Lite slave
---------------

The slave runs on ``axi_aclk`` with 32-bit data and a 12-bit byte address.
Its ports are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata`` and ``s_axi_rresp``. Registers are word aligned, and the low
two address bits are ignored. Byte strobes are honoured. An unmapped address
and a write to a read-only register answer SLVERR (2'b10); a read of an
unmapped address returns 0. The slave handles one transfer at a time. The
slave is free from the first rising edge of ``axi_aclk`` after a response is
taken, and after an AXI reset from the fourth edge at which ``axi_aresetn``
is high. At each edge at which it is free, it chooses the write if
``s_axi_awvalid`` or ``s_axi_wvalid`` is high and otherwise the read if
``s_axi_arvalid`` is high, and then takes the chosen transfer. A read and a write of one register offered together therefore
return the new value. During a core reset the slave chooses in the same way,
and the chosen transfer is taken when the address channels open.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x444A5401
     - block ID and version
   * - 0x004
     - ``COMMIT``
     - WO
     - -
     - any write sends the written settings to the engine; reads as 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - 11:0 first crossing F, 12 started, 13 commit pending, 27:16 crossing from
       which the last commit applies
   * - 0x00C
     - ``NEWEST``
     - RO
     - 0
     - 11:0 newest crossing closed in every tile
   * - 0x010
     - ``QUALIFIER``
     - RW
     - 0x01FE0000
     - 9:0 ``cell_threshold`` (0.5 GeV), 17:10 ``window_low``, 25:18
       ``window_high`` (signed, 0.25 ns)
   * - 0x014
     - ``LATE_TIME``
     - RW
     - 0
     - 7:0 ``late_time`` (signed, 0.25 ns)
   * - 0x020 + 4k
     - ``SET0`` to ``SET3``
     - RW
     - 0
     - 12:0 ``energy_min`` (1 GeV), 20:13 ``time_min`` (signed), 25:21
       ``fraction_min`` (sixteenths), 29:26 ``displaced_min``, 30
       ``no_prompt``, 31 ``enable``
   * - 0x030 + 4k
     - ``MULT0`` to ``MULT3``
     - RW
     - 1
     - 9:0 ``multiplicity`` of set k
   * - 0x080
     - ``MISSING_LAST_NORTH``
     - RC
     - 0
     - markers missing on the north stream
   * - 0x084
     - ``MISSING_LAST_SOUTH``
     - RC
     - 0
     - markers missing on the south stream
   * - 0x088
     - ``MISSING_LAST_TRACK``
     - RC
     - 0
     - markers missing on the track stream
   * - 0x08C
     - ``UNMATCHED_CONES``
     - RC
     - 0
     - cones dropped without a track word
   * - 0x090
     - ``UNMATCHED_TRACKS``
     - RC
     - 0
     - track words dropped without a cone
   * - 0x094
     - ``STALE_WORDS``
     - RC
     - 0
     - words of a crossing already closed

The reset value of ``QUALIFIER`` passes every cell: threshold 0, window -128
to 127. Error counters are 32 bits and stop at 0xFFFFFFFF. RC means that a
read returns the count and a write of any value clears it. A clear and an
event in the same cycle leave a count of that cycle's events. Bits outside
the listed fields read as 0 and ignore writes. ``COMMIT`` and the error
counters act on every write, whatever its byte strobes.

A dropped word or a missing marker is counted when the record of its
crossing is formed, at most one cycle after its header leaves. A stale word
is counted with the record of the next crossing that its tile closes.

Settings and the crossing they apply from
-----------------------------------------

Writes to ``QUALIFIER``, ``LATE_TIME``, ``SETk`` and ``MULTk`` change only the
written settings, which read back at once. They reach the engine on a write
to ``COMMIT``. The commit applies from crossing C, the newest crossing that
any stream started three or more cycles before the write to ``COMMIT`` is
taken (the later of its address and data handshakes), plus 14. A stream
skips at most 12 crossings in a row, so no stream can start C before the new
settings have reached every tile. Every tile and the merger use the old
settings for every word of crossings before C and the new ones for C and
later, so one crossing never mixes two sets of settings. As an example, with
crossing 100 on the north stream and 101 already started on the south
stream, a commit applies from 115. A commit written before F is chosen
applies from F. Until F is chosen, ``STATUS`` bits 27:16 are not defined.

While a commit is pending (from the write until every stream has started C
and every tile has closed the crossings before C, plus six cycles), a second
write to ``COMMIT`` waits: its write response comes once the first commit has
applied, at most about 500 core cycles later while every stream starts a
crossing every 34 cycles. The write before it
still changes the written settings at once. A held commit applies the
settings written before it, and takes its C when it is released, from the
crossings started by then.

Resets
------

A core reset (``rst_n``) clears the whole engine: tiles, merger, trigger
formatter, request queue, readout, settings and error counters. The buffer
contents stay, but are reported as status 3. From the first cycle of the
reset until the reset has been released everywhere behind a port, including
the farthest tile, ``trig_valid``, ``ro_valid`` and ``l1a_ready`` are low. A
request offered during the reset is not taken. The first request taken after
the reset is answered normally. A transfer that was under way on the readout
port when the reset came is cut off and never completed.

The AXI slave sees the core reset through registers on ``axi_aclk``, so its
channels change only at a clock edge. Edges are counted from the first
rising edge of ``axi_aclk`` at which ``rst_n`` is low, and after the release
from the first at which it is high. A reset that changes within an edge's
setup window may be counted from the next edge. ``s_axi_awready`` and
``s_axi_arready`` are low after the first edge of the reset, so an address
can still be taken at that edge but at no later edge of the reset. They can
be high again after the fifth edge after the release, so an address that
waits across the reset is taken at the sixth. The write data and response
channels stay open. An AXI transfer that the slave had already accepted is
answered, and a write among them is lost. A transfer whose request reaches
the registers while the core is in reset has no effect and is answered OKAY,
with read data 0. One that reached them before keeps its response. A request
reaches the registers one ``clk`` cycle after the slave takes a read's
address, or the later of a write's address and data. A request reaches the
registers in reset from the third rising edge of ``clk`` at which ``rst_n`` is
low to the fourth at which it is high again.

An AXI reset (``axi_aresetn``) alone clears only the slave's handshake state:
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
``s_axi_rvalid`` are low after the first rising edge of ``axi_aclk`` at which
``axi_aresetn`` is low, until the fourth rising edge at which it is high, so a
transfer waiting across the reset is taken at the fifth at the earliest. A
handshake at the first edge of the reset still counts, and a transfer under
way after it is dropped. The settings, the error counters and the
engine are not touched, and the engine keeps running. A write whose data
had not been taken before the reset is lost; one whose data was taken has
taken effect. A held write to ``COMMIT`` whose response the reset dropped
still applies later, but gets no response. The first request taken after
the reset is answered normally and never waits for that held commit, except
another write to ``COMMIT``, which waits as any second commit does. That
write joins the held commit, so both apply from the one C taken at the
release, with the settings written before the later of them.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``cone_*``
     - ``clk``
     - input delay 330 ps
   * - ``trk_*``
     - ``clk``
     - input delay 370 ps
   * - ``trig_*``
     - ``clk``
     - output delay 295 ps
   * - ``l1a_*``, ``ro_*``
     - ``clk``
     - input and output delay 295 ps
   * - ``s_axi_*``
     - ``axi_aclk``
     - input and output delay 735 ps

Delays count from the mean clock arrival at the block's registers. Every
input is taken to be driven by ``BUFx2_ASAP7_75t_L`` and every output to
drive 5 fF. This driver and load are our own interface assumption for an
on-chip neighbour.
