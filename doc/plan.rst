quail-djt design plan
=====================

quail-djt is the delayed-jet trigger engine of a Level-1 calorimeter-tracker
correlator. It takes up to 16 jet cones a cycle and a matched-track word for
each, computes the energy-weighted median time and the late-energy fraction
of every cone, matches the cone against four threshold sets and sends the
eight leading candidates of each bunch crossing on a fixed-latency trigger
stream. It also keeps the candidates of the last 512 crossings for readout on
a Level-1 accept. The block is built in ASAP7 for 1.36 GHz (735 ps) at SS,
0.63 V, 100 C, as eight hardened tiles, eight SRAMs and a top level.

What is seen at the ports and registers is specified in ``interface.rst``.
This document covers how the engine is built: units, pipeline, floorplan,
clocking, power and test.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``djt_tile``
     - Hardened partition, instances ``u_tile0`` to ``u_tile7``. One clock,
       ``clk``. Metal M1 to M6.
   * - ``djt_top``
     - Top level: feeders, result path, merger, trigger formatter, readout
       buffer with eight ``fakeram7_256x256``, AXI4-Lite registers. Signals
       on M1 to M7, M8 and M9 for power only.
   * - ``clk``
     - Core clock, 735 ps.
   * - ``axi_aclk``
     - AXI clock, 1,470 ps, divided by two from ``clk`` outside the block.
       The two clocks are synchronous, so paths between them are ordinary
       single-cycle paths and need no synchronizer.
   * - ``func``
     - Functional mode, ``scan_en`` at 0.
   * - ``scan_shift``
     - Both clocks at 10 ns, ``scan_en`` at 1.

The sizing parameter is ``LANES`` in ``djt_pkg``, the cone lanes per tile.
A hardened tile is instantiated without parameters, so the value lives in the
package. It is 2. The first synthesis gave 45,174 cells for a tile with two
lanes, of which each lane is about 12,200, so one lane would give about
27,000. Two lanes come nearest the planned 38,000, and only two lanes carry
the 68 cones of a crossing in 34 cycles.

.. list-table:: First synthesis
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Plan
   * - ``djt_tile``
     - 45,174
     - 13,280
     - 7,236
     - 38,000 cells, 10,000 flops
   * - ``djt_top``, own logic
     - 56,330
     - 17,445
     - 8,791
     - 30,000 cells

The tile is 19% over its estimate, mostly in the join FIFOs, whose entries
each carry a full crossing ID (3,870 flops). The top is 88% over, in the
merger's result queues and comparator tree, the 1,024-bit staging register
and the 1,024-bit read buffer. Both stay within the specification's limits
of 76,000 and 60,000 cells.

Data flow
---------

A cone enters on the north or south edge, is registered once in the top's
feeder right behind the pins and then enters a tile. Each tile has two cone
lanes. A lane qualifies the cells, sums their energy, sorts the cells by time
and finds the median time and the late fraction. The track word of the same
cone comes in on the west edge and runs along the north or south strip to
the tile, where it waits in a join FIFO. The joined cone is matched against
the four threshold sets and, if it matches one, inserted into the tile's
sorter, which keeps the four best candidates of the crossing. When a
crossing closes, the tile sends its four candidates and its counts east in
two beats. The merger in the east logic band waits for all eight tiles,
picks the eight best of 32 candidates, forms the trigger record, and writes
each tile's four candidates into that tile's readout SRAM.

Tile units
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Operation
     - Cycles
   * - Input register
     - Captures the lane from the top's feeder. Clock-gated by the
       registered valid.
     - 1
   * - Qualifier
     - Energy threshold and signed time window per cell, late flag, on
       both settings images. The cone's crossing picks the result.
     - 1
   * - Energy sums
     - Qualified sum S and late sum L, 16-input adder trees.
     - 2, beside the sort
   * - Sorting network
     - Batcher network on the key {~time[7], time[6:0], cell index},
       carrying energy, two compare levels a cycle.
     - 5
   * - Prefix sums
     - Running sums of the sorted energies.
     - 2
   * - Median select
     - First sorted cell with twice the running sum at least S.
     - 2
   * - Late fraction
     - floor(16 L / S) by a five-step restoring divider, beside the sort.
     - beside the sort
   * - Join
     - Per-lane FIFOs of cones and track words, paired by crossing and
       index, orphans dropped.
     - 1
   * - Match
     - Four threshold sets.
     - 1
   * - Sorter
     - Two banks by crossing parity, four candidates each, two insertions a
       cycle, counts.
     - 1
   * - Close
     - Crossing closes on both streams, the bank's result leaves in two
       beats, and the bank clears. Results leave at most one every two
       cycles.
     - 2

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Operation
   * - Cone feeders
     - north and south strips
     - One register stage a lane right behind the pins, clock-gated per lane
       by the raw input valid through gates beside the pins.
   * - Track feeder
     - west strip, then north and south strips
     - Input register and two stages along the strips.
   * - Result path
     - north and south strips
     - Two register stages that carry each tile's two-beat result east.
   * - Merger
     - east logic band
     - Holds up to three entries a tile, where empty results in a row share
       one, waits for the eight results of a crossing and merges eight
       sorted lists of four into eight, with counts and fire bits. Starts a
       merge at most every five cycles.
   * - Trigger formatter
     - east logic band
     - Header and four candidate beats, one record register.
   * - Readout buffer
     - east zone
     - One SRAM a tile, two crossings a word, a staging register for the
       first crossing of each pair, and a 1,024-bit read buffer.
   * - Readout
     - east zone
     - Request queue of eight, age check at dequeue, header and 16 beats.
   * - Registers
     - west strip
     - AXI4-Lite slave on ``axi_aclk``, register file on ``clk``, commit
       and configuration broadcast, start after reset, error counters.

Latency budget
--------------

The limit is 28 cycles from the later of a crossing's last cone, last track
word and last marker to its header beat. The cone path sets the figure.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Cone feeder
     - 1
   * - Tile input register
     - 1
   * - Qualifier
     - 1
   * - Sorting network
     - 5
   * - Prefix sums
     - 2
   * - Median select
     - 2
   * - Join
     - 1
   * - Match
     - 1
   * - Sorter insertion
     - 1
   * - Close and first result beat
     - 2
   * - Result path
     - 2
   * - Merge, on the first result beat
     - 3
   * - Formatter and output register
     - 2
   * - Total
     - 24

A record takes five cycles on the trigger port, so when one crossing ends
right after another (at the earliest one cycle later), its header waits up
to four cycles behind the previous record: 24 + 4 = 28. The merger spends
this wait. It starts a merge at most every five cycles and the result waits
in its queue meanwhile, so the formatter always finds the port free when a
ranked crossing comes. The spacing delays no header, because a header
follows its merge by a fixed four cycles and must follow the previous record
anyway. The merge works on the first result
beat, which carries the crossing ID, the four sums and the four indices. The
second beat, with times, masks and counts, follows one cycle behind and is
needed only by the formatter. The track path is shorter (three feeder stages, the tile's track
register and the join), so a track word that comes last gives a lower
latency than a cone that comes last.

Crossings skipped by the streams
--------------------------------

After lost markers a stream may go from crossing 2464 straight to 2472, and
each tile then closes 2465 to 2471 as soon as both its streams show the new
crossing. Those crossings are empty: no candidate, no dropped or stale word
and neither marker. The close tells in the wait cycle whether a crossing is
empty, from its bank's counts, the insertion or drop that reaches the bank at
the end of that cycle, the stale words that its result would carry and the
marker record. The next close may then follow an empty crossing in the next
cycle, so a jump is stepped through at one crossing a cycle. After a crossing
that is not empty the next close waits one cycle more, so that two results
are never read in a row. An empty crossing gives a two-beat result with the
empty flag (bit 98 of the first beat) and all zeros but its crossing ID and
marker flags. Results leave at most one every two cycles, and empty results
that find the port busy wait as a count, with one other result behind them.

The front keeps the markers of each stream by crossing modulo 16. The close
takes a crossing's two flags as it steps on to the crossing's wait cycle, when
both streams have closed it and no marker of its own can still come, and
clears the slot at the read. After a jump of up to 13 the oldest crossing
that the close still holds is at most 14 behind the newest one, so a marker
never reaches the slot of a crossing that has not yet taken its flags. For
example, when tile 0 loses the north marker of X and every stream then jumps
to X + 4, which tile 0 sees only at its markers, those markers close X on the
north stream but lie four slots further on, so X is counted without its north
marker and X + 4 keeps both.

After a longer jump the new crossing's marker can reach the slot of a skipped
crossing before the close does. At each jump of the newest crossing by more
than two, the close therefore keeps the range from the crossing after the old
newest one to two before the new one, which neither stream showed. A crossing
in that range takes no marker and leaves its slot alone, and so does an empty
crossing. The range is dropped once the close has left it.

The close steps through the crossings in the range as soon as it knows the
range, two cycles after the front has seen the jump. It does not wait for the
cone stream's close of those crossings, which reaches the join only with the
first cones after the jump, since every cone before the jump has reached the
join once the close has closed the crossing before the range. Until the cone
stream's closed crossing next changes at the join, it then lies behind the
close, so the close takes it as closing nothing, neither for its own steps
after the range nor for the join's drops.

The merger takes a crossing at most every five cycles, so the tile keeps an
estimate of the empty results that the merger still holds: five cycles for
each empty crossing read, less one every cycle. The close steps on only while
the estimate is below 60 cycles (12 crossings), and then at the merger's rate.
About 15 skipped crossings are therefore stepped through at one a cycle.

After a crossing that is not empty, the close waits until its read has been
sent or stored, so that the waiting entry is free at every read. A crossing in
the range is empty, so it may follow at once when nothing else is read,
waiting or counted in that cycle: the read before it then leaves as it is
read.

For example, when every stream ends crossing X in cycle 0 and starts X + 13 in
cycle 9 with a pair on every lane in each of its 20 cycles, the close keeps
the range X + 1 to X + 11 from cycle 12 and closes X in cycle 13. X is not
empty, but nothing else is read, waiting or counted, so the close steps
through the range in cycles 14 to 24. The cone stream's close of X + 12
reaches the join with the first cone of X + 13, in cycle 21, and X + 13 is the
tile's next crossing from cycle 25. By then each lane has 4 cones of X + 13 in
its cone FIFO of 16 and 10 track words in its track FIFO of 32, and the join
pairs one a cycle from there on, so no word is refused. Twelve empty records then take the trigger
port for 60 cycles, and the result of X + 13 waits behind them in the merger's
queue, not in the tile, so the close goes on to the crossings after X + 13 as
they end. A header that waits behind the empty records is exempt from the
latency limit, and so is one that waits behind records queued behind them
with the port busy from one to the next. When X + 14 ends in cycle 56, for
example, its header comes 38 cycles after its last word, behind the records
of X + 1 to X + 13.

Cones that wait in the cone FIFO while the close steps through a jump stay
that many cycles behind their arrival as long as a cone arrives every cycle,
since the join pairs one a cycle. A full crossing that follows the new one at
once then closes as many cycles late. With the timing of the example, a jump
of J crossings leaves J - 9 cones waiting, none for a jump of up to 9, so the
follower's header comes 24 + J - 9 cycles after its last word: 28 cycles
after a jump of 13, within the limit for jumps of up to 13. A gap without cones on a lane as long as the
backlog drains it.

In the testbench, jumps of up to 13 crossings give every record with its own
candidates. The interface allows no longer jump: such a jump is stepped at
the merger's rate after its first 15 or so skipped crossings, and a full new
crossing then loses words in the join (design review, F4).

Result queue depth
------------------

A tile can be several results ahead of another, and the merger must hold them
until the slowest tile's result of the same crossing is in. Each queue entry
holds one result and a count of up to 63 empty results that came just before
it. Only the last entry can hold a count without a result, and the next
result fills it. The head shows its empty results first, one a merge, with
zero sums and counts and both marker flags set, and then its result. Behind
the three entries a fourth holds a count alone, so a run of empty results at
the end of a queue needs no result registers until its result comes. A fast
tile's queue therefore needs one entry for each result that is not empty.
Each entry is 188 flops of result (84 of the first beat and 104 of the
second), the count and a flag, and one more entry in each of the eight
queues would take about 2,700 cells.

A slow tile S holds up the merge of crossing H until it closes H. It does so
as soon as its own lanes or the markers of its cone edge and the track stream
show H + 2 or a later crossing, and 68 cycles after they first show H or
H + 1 at the latest. Every tile sees the track markers in the same cycle. A
fast tile F closes a crossing on the track stream either at that crossing's
marker, when its own track lanes show a later crossing, or when its cone edge
shows the crossing two after it. Each result of F that is not empty is a
crossing that F has seen.

When S sees H or H + 1, the time-out bounds the wait. H starts in S at most
16 cycles after it starts in F, so S's result comes at most 68 + 16 = 84
cycles after the start of H in F. Crossings start at least 34 cycles apart,
so F can close H + 1 in that time. H + 2, which starts at 68, closes in F
only at its track marker, which S sees as well, or once H + 3 starts at 102.
F then holds H, H + 1 and H + 2 at most, with any empty results between
them, in three entries.

After a jump from X to X + J that S sees only at a marker, S closes X + 1 when
that marker comes, and F's close of X + J needs the same track marker or a
later crossing. F's head entry holds X + 1 to X + J - 1 and the result of
X + J, and the J merges of that entry take 5 J cycles from about 12 cycles
after the marker. The marker comes at most 33 cycles after X + J starts on
the track stream, and X + J + k closes in F no sooner than 34 k cycles after
that start, so the head entry has left before X + J + 3 comes (34 x 3 + 17
against 33 + 12 + 5 x 13 cycles). F then needs the head entry and those of
X + J + 1 and X + J + 2, three in all, for jumps of up to 13.

For example, when every stream skips X + 1 and X + 3, the north edge also
skips X + 2, and tile 1's lanes carry nothing of X + 4 until its last six
cycles, the south tiles have sent X + 1 to X + 4 before tile 1 closes X + 1
at the first word of X + 4 on its lanes. Each south tile's queue then holds
two entries, X + 1 with X + 2 and X + 3 with X + 4.

Without help, the queue fills when S cannot see crossings that F sees. This
happens when S's cone edge and the track stream both skip crossings that the
other edge carries, or lose the markers of crossings whose words lie on
other tiles' lanes. S then learns that such a crossing is over only when it
sees a later one, while F closes each crossing of the run that it sees with
a result that is not empty. With the north edge and the track stream
skipping 4 crossings that the south edge frames (the testbench's
``blind_edge``), a south tile's queue used to overflow, and the skip rule
allows runs of 12.

The stream watch therefore keeps, for each tile, the newest crossing that
the tile's own lanes and the markers of its two streams have shown, taken
at the feeders' taps two cycles after the pins. When neither has reached
the merger's next crossing H while some stream has shown H + 2, the tile has
seen nothing of H, and nothing of H can still come: every word and marker
of H lies within 34 + 16 cycles of H's start on the stream that shows
H + 2, which started H + 2 at least 68 cycles after H. The tile's result of
H is then empty, so its queue, if it is empty, takes an empty result at once
and drops the tile's own result when it comes, keeping a count of up to 15
such results. The flags follow H a few cycles late, so a queue takes one only
outside a merge and the three cycles after it. The interface states this as
a closing rule of its own.

During a run of b such crossings from H, the merger now takes S's empty
result of H + k once some stream shows H + k + 2. F closes H + k by then at
the latest, since its cone edge showing H + k + 2 or the time-out closes
it, so F holds H + k and H + k + 1 at most, and the three entries hold every
run. ``blind_edge`` (runs of 4, 8 and 12) and ``blind_lanes`` (runs whose
words lie only on the south tiles' lanes, with the north and track markers
lost) pass with every record in order. For each tile and stream the watch
keeps how far the newest crossing shown lies ahead of H in four bits (15
for far ahead or not known, as after a start), set from one distance a
stream and stepped down at each merge, and it counts H itself from F, so
that only the merge pulse comes from the merger. Each queue adds a four-bit
count, and the top's own logic grows to 61,211 cells.

Join
----

Each lane's join pairs at most one cone a cycle, which is also the arrival
rate at full load, so a word without a partner must never hold back the pairs
behind it. A cone and its track word reach the block at most 16 cycles apart.
The track word reaches the join 6 cycles after the pins (three feeder stages
and three in the tile) and the cone 12 cycles after (the feeder register and
the 11-cycle lane), so a cone waits at most 10 cycles for its track word and a
track word at most 22 cycles for its cone.

Cones and track words meet at the two FIFO heads. Indices rise on a lane, so
when the heads differ the earlier word has no partner and is dropped. A word
alone at its head, with the other FIFO empty, is dropped as soon as its
partner can no longer come:

* the other stream has closed the word's crossing,
* the word has waited one cycle longer than a pair allows (11 cycles for a
  cone, 23 for a track word), or
* for a track word, the oldest cone on its way down the lane, between lane
  stages 3 and 10, comes after it, or no cone is on its way and the cone
  stream has closed the current crossing eight cycles up the lane.

Two merge steps a cycle take at most one pair. Where the cone FIFO holds no
cone for a step, the announced cone or else the oldest one on its way stands
in for it, in the second step too once the first has taken the oldest cone.
Such a cone can only drop the track words ahead of it. A track word without a
partner just ahead of a lane's last pair therefore leaves in the cycle of that
pair, and a lane that carries no cone of the tile's current crossing drops the
crossing's track words as soon as the cone stream has closed it eight cycles
up the lane, also right after the tile has moved on to that crossing.

A cone is also dropped as it arrives when the track stream has already passed
it, so that it takes no merge step. At most one word arrives a cycle, so a
FIFO holding N words has held its oldest for at least N cycles, and the waits
are read from the FIFO's fill. The cone FIFO then holds at most 11 waiting
cones and the track FIFO 23 track words, within their 16 and 32 entries.

As an example, when the last 20 cones of lane 0 are lost in a full crossing,
the cone stream's marker reaches the marker pipe's input 8 cycles before the
next crossing's first cone reaches the join. The 20 track words leave two a
cycle in those cycles, and the next crossing's pairs are not delayed.

Track words without a partner that wait behind a lane's last pair cannot
leave before that pair, and at two merge steps a cycle they would hold the
close back by a cycle for every two of them. The track FIFO therefore keeps
where the current crossing's words end (known once one of them has arrived
while the crossing was current, or at the advance when no word beyond the next
crossing is held). In the cycle in which the cone stream has closed the
crossing eight cycles up the lane and no cone of it is left in the cone FIFO,
announced or on its way, every track word of the crossing that is not paired
in that cycle has no partner. The join counts them all as dropped in that
cycle, so the track drop counts from the join to the sorter are five bits
wide. In the next cycle the merge steps drop the two oldest without counting
them again, the FIFO moves its read pointer two words short of the
crossing's end so that the window refills from there, and the close may take
the crossing, as it would have without those words. A skip counts at most 30
words, more than the track FIFO's 23 waiting words. While it runs, a cone of
the current crossing's parity on its way is taken as one two crossings on,
so that both merge steps drop the words left at the heads.

For example, when lane 12 carries track words 0 to 66 in cycles 0 to 33 and
cones 0 to 62 nine cycles after their track words, as the crossing's last
words, track words 64 and 66 wait behind track word 62 until cone 62 reaches
the join. In that cycle the first merge step takes the pair, the second drops
64, and the join counts 64 and 66 as dropped. Word 66 leaves in the next
cycle, together with the close. When every lane loses its last 16 cones with
the cone streams 16 cycles behind the track stream, the 16 track words leave
in the same way in the cycle after the last pair, and the record comes 24
cycles after the crossing's last word.

Settings
--------

The register file keeps the settings as written. A write to ``COMMIT``
takes a snapshot of them, and the configuration sequencer picks C from the
stream taps, which see a word three cycles after it is on the pins. C is the
newest crossing that any stream started three or more cycles before the
write is taken, plus 14. A stream may jump by up to 13 crossings, so any
crossing up to the newest plus 13 can start on the pins right after the
write, before the new settings reach the tiles. A held commit takes its
snapshot when it is written, into a copy of its own, and its C by the same
rule when it is released. The copy is needed because an AXI reset can drop
the held commit's response and so let later settings writes in before it
goes out. A commit written before F applies from F.

The sequencer then sends the six settings words and the apply message with
C over the configuration bus, which reaches each tile's port 11 cycles after
the write is taken, and the lanes compare against the new C two cycles
later. A stream starts a crossing no sooner than 34 cycles after the one
before, so C starts on the pins at least 32 cycles after the write, after a
jump as well, and its first cones reach a lane's input register 21 cycles
after the lane has the new C. For example, with crossing 100 on the north stream and 101 started on
the south stream, C is 115. The south stream can jump to 114 at once, but
it starts 115 no sooner than 34 cycles later.

The commit stays pending until every stream has shown C or a later
crossing and the merger has taken every tile's result of C - 1, and a
second commit waits until then. A tile puts the pending image in force two
cycles after its current crossing reaches C, long before its result of
C - 1 reaches the merger, so the second apply message never finds a tile
still short of C. Without that wait, a tile that steps through a long jump
at the merger's rate could still be a few crossings short of C when the
second apply came, and would put the first commit in force for crossings
before C. With a crossing every 34 cycles the commit is pending at most
about 500 cycles from the write: 14 crossings from one that started three
cycles before it, the streams' offset of 16 cycles and the closing of C - 1. A commit written
after the start goes out as soon as the bus is free, even while some stream
has not yet shown F, because a stream that skipped F may start with C.

Each tile keeps the image in force and the pending image with its C. The
pending image is put in force once the tile's current crossing has reached
C, since no word of an earlier crossing is taken after that. The threshold
sets are read at the match, so each sorter bank has a copy of the sets,
loaded for the crossing that will use the bank next: with the pending sets
when that crossing is C or later (within half an orbit), and with the sets
in force otherwise. The set copies follow the tile's current crossing and
the next one, the only two that the join pairs, so the match always reads
the copy of its pair's own crossing. The copies of crossings from C on are
loaded again in the cycle after an apply, so they hold the new settings 14
cycles after the write is taken.

The qualifier settings are chosen cone by cone. A lane has the cone's
crossing at its input register, one cycle after the tile port and before
the tile could know that a crossing has started. It qualifies every cell on
both images and keeps the result (qualified or not, late or not) of the
image that the cone's crossing takes. The pending image is taken when::

    (xid >= first) xor (xid > last) xor flip

with the three bound registers set as follows.

.. list-table::
   :header-rows: 1

   * - State
     - first
     - last
     - flip
   * - Commit pending
     - C
     - C + 1782, modulo 3564
     - set when that span wraps past 3563
   * - No commit pending
     - 0
     - 4095
     - set

The second row makes the term false for every crossing. For example, with C
= X + 14 and every stream jumping from X + 5 to X + 16, the first cones of
X + 16 take the new settings, though no word of X + 14 or X + 15 has reached
the tile, and so do the cones of C + 1 in a tile that saw nothing of C. The
compares run beside the qualifiers and select only their one-bit results,
so none of them stands in front of the qualifier's inputs. Each lane has its
own copy of both qualifier images, since every bit feeds the lane's 16
cells. The second qualifier of each cell and the image copies cost 79 um2
of cells in the tile's synthesis, and the worst path into the qualified
energies has 36 ps of slack there.

Clock-gate enables
------------------

Every enable comes straight from a register, and must meet the gate's setup
within one cycle. Below a gate the clock still has to reach the flops, so the
gate sees the edge about 100 ps before its flops. The enable budget at the
slow corner is then about 735 - 22 (uncertainty) - 100 (tree below the gate)
- 30 (gate setup) - 60 (clock to output) = 520 ps for the enable's wire and
buffer tree. The widest enables are the lane stage valids, each fanning out
to about ten gates, and the sorter bank enables.

The entries of the merger's result queues are the exception. Each entry has
a gate of its own, so that an entry that keeps its result needs no hold
multiplexer, and its enable is a few gates from the result valid, the queue
level, the last entry's result flag, the head entry's count and the release
flop. Three entries a tile then
cost about as many cells as two entries behind one gate did.

Floorplan
---------

The tile is sized from its synthesized cell area (7,236 um2) plus what the
scan flops add when they replace plain flops (0.073 um2 a flop, 968 um2),
8,204 um2 in all, at 68% utilization: a core of 12,065 um2, drawn as
82.134 x 153.090 um (plan: 69 x 132 um). The tile's pins face its strip and
its clock, reset, configuration and scan pins face the centre channel.

The RTL is frozen at commit c44a539. Its tile netlist has 7,266.2 um2 of
cells and 13,280 flops, so with the scan flops (969 um2) 8,236 um2 at 68%
utilization needs a core of 12,111 um2. At the drawn width (a core 79.974 um
wide) that is 561 rows, a tile of 82.134 x 153.630 um. The die then keeps its
width, and at 1.4:1 and with the 11.898 um tile channels and the 12 um centre
channel its strips come to 37.53 um, a die of 552.060 x 394.320 um
(217,688 um2). That die area is the top's ``die_area_um2`` goal. The tile is
still drawn 153.090 um high, where the frozen netlist sits at 68.2%, and the
strips are 38.07 um.

The die is built around the tiles. Across, it holds the 10.08 um west strip,
four tile columns with three channels of 11.898 um, and the east zone of
177.75 um: a logic band of 33 um, the first SRAM column (33.25 um), a shared
channel of 30 um, two more SRAM columns and a 15 um channel on the east edge.
The logic band is sized from the output logic other than the SRAMs' own
flops, 6,360 um2 of cells, at half density over the die height. The shared
channel leaves each SRAM about 6 um of its own cells (staging and read flops
beside its pins) and 18 um for the wires that cross it. Up, the die holds
two tile rows, the 12 um centre channel and two strips, whose height
(38.07 um) then follows from the 1.4:1 outline. The die is
552.060 x 394.320 um (plan: 476 x 340 um). The tiles sit on a 0.144 um grid,
so that their pins line up with the top's routing tracks.

.. list-table:: Top regions
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - North strip
     - 38.07 um high
     - North cone feeders (vertical wires on M3, M5 and M7), north track
       lanes and the north result path (horizontal, on M4 and M6)
   * - Tile array
     - 4 columns x 2 rows, 11.898 um channels
     - Tiles 0 to 3 north in R0, tiles 4 to 7 south in MX
   * - Centre channel
     - 12 um
     - Clock trunk, configuration bus, reset, ``scan_en``, scan links
   * - South strip
     - 38.07 um
     - As the north strip
   * - West strip
     - 10.08 um
     - Track, AXI, clock and test pins, track input registers, AXI slave,
       registers, reset synchronizers
   * - East zone
     - 177.75 um
     - Logic band of 33 um (result path ends, merger, formatter), then SRAM
       columns of three, three and two

The SRAMs are 33.25 x 84 um with all pins on M4 along one long edge. The
first column is placed MY and the second R0, so that their pin edges face a
shared 30 um channel that holds each SRAM's staging and read flops beside its pins.
The third column is MY and faces a 15 um channel on the east edge, which
also holds the readout and the east pins. Every SRAM pin edge faces logic,
so only the results and the 64-bit readout data cross a column, on M6.

Tiles use M1 to M6, and the top may only run M7 (vertical) over them, with
M8 and M9 for power. Every east-west top bus therefore runs in a strip or
the centre channel. A strip of 38 um has about 790 M4 tracks and 590 M6
tracks.
The widest load is the result path at the east end of a strip: four tiles of
106 bits (104 data, valid and first), 424 wires. The track lanes carry 141
wires at the west end (eight lanes of valid, index and counts, with the
crossing ID and marker) and fewer further east. The centre channel carries
the configuration bus (36 wires), the reset, ``scan_en``, the clock trunk
and the scan links between tile pairs (16).

Clocks
------

The core tree starts at ``clk`` on the west edge and runs along the centre
channel, with taps up the vertical channels to the strips and down to each
tile's clock pin, and on to the east zone. The top tree is balanced against
the insertion delay inside the tile, which the tile's timing view gives. The
``axi_aclk`` tree starts beside it and is balanced to the core tree at the
registers that cross between the two. The limits are 120 ps of skew across
the whole hierarchy and 650 ps of insertion delay from the port.

At least 90% of flops sit behind clock gates, which sit as high in the tree
as their enables allow. The valid bits run on the free clock, and each
pipeline stage is gated by the valid of the word that enters it. A sorter
bank is enabled by an insertion into it in the next cycle or by its clear.
The staging registers and the result path are gated by their crossing and
result strobes. Every gate is forced open while its domain is in reset, so
that the synchronous resets act behind it.

Power
-----

SLVT cells are at most 28% of all cells, LVT is the base, and flops and
clock buffers are LVT. The tile grid is M1 and M2 rails with M5 and M6
straps, and its power pins are on M6. The top adds M7 straps over the tiles
and SRAMs and an M8 and M9 mesh fed at bump sites. The static drop limit of
3% per rail is shared out as 0.8% inside a tile and 2.2% in the top, because
the two drops add. The IR-drop analysis takes 5 mW for each SRAM.

``make power-reports`` gives the engine's power at idle, quarter load and
full load from the bench's ``idle``, ``quarter`` and ``workload`` runs, on the
routed netlists of both levels with their extracted parasitics, at TT. The
ratios are taken on standard-cell power with the clock network, as the idle
limit is stated, and the SRAMs are added at 5 mW each as an estimate.

.. list-table:: Power at TT, layouts of commit 3ad9b0d (mW)
   :header-rows: 1

   * - Load
     - Clock network
     - Registers
     - Logic
     - Tiles
     - Top
     - Standard cells
     - Share of full load
   * - full (``workload``)
     - 84.1
     - 208.7
     - 104.0
     - 358.6
     - 38.2
     - 396.8
     - 100%
   * - quarter
     - 37.9
     - 64.7
     - 33.1
     - 117.0
     - 18.8
     - 135.8
     - 34.2% (limit 40%)
   * - idle
     - 21.3
     - 10.4
     - 2.4
     - 26.5
     - 7.5
     - 34.0
     - 8.6% (limit 15%)

At idle nearly two thirds of the 34.0 mW is the clock network, and 19.4 mW
of that is spent in the 2,120 tree buffers ahead of the clock gates (212 in
each tile, 424 in the top), which toggle at 1.36 GHz at every load. The gates
sit low in the tree, beside their flops, so the tree still reaches all 1,340
gate inputs across the die on the free clock. The gates themselves take 1.0
mW and the gated branches behind them 0.9 mW. Registers take 10.4 mW, of
which 8.4 mW is in the 4,824 flops on the free clock: the valid bits,
crossing IDs and timers of the tile front and the feeders, the join FIFOs'
pointers and entry enables, and the registered gate enables. The lane and
join gates stay closed through the idle window, while the gates on crossing
strobes (close, marker pipeline, sorter banks, merger and results) pass 2 to
10% of the edges, about once a crossing, because crossings are still framed
at idle. Logic takes 2.4 mW and leakage 1.1 mW. With the 40 mW SRAM estimate
added to both sides, idle would be 16.9% and quarter load 40.2% of the full
load's 436.8 mW; the limits are judged on standard-cell power.

Reset and test
--------------

``rst_n`` and ``axi_aresetn`` each enter a two-stage synchronizer with
asynchronous reset, which asserts at once and releases on the second clock
edge. Everything else uses synchronous resets, because ASAP7 scan flops have
no asynchronous reset. The core reset is pipelined out to the tiles, and the
ready and valid outputs stay low until it has reached the farthest tile.

On the AXI side the synchronizers' outputs are registered once more on
``axi_aclk``, one register for the AXI reset and one for the core reset's
open enable, and the slave gates its ready and valid outputs and resets its
handshake state from these two registers only. A synchronizer's output falls
at any point of a cycle, so a ready gated by it directly could be seen high
by the bus and low by the slave's own state at the same edge. With the
registers, a reset acts on the AXI port at the first rising edge of
``axi_aclk`` that sees it. For the core reset, ``s_axi_awready`` and
``s_axi_arready`` are low from that edge until the fifth rising edge after
``rst_n`` rises, the first edge after every tile has left its reset. The
write data and response channels stay open, and the slave goes on choosing
its next transfer, which it takes when the address channels open. A request
that reaches the register file while the core is in reset changes nothing
and is answered OKAY with data 0.

Every flop but the synchronizers' is a scan flop. Each tile has four chains,
stitched by location, and the top joins each tile's chains with its
neighbour's, giving 16 chains through tile pairs. The top has four chains of
its own on ``clk`` and one on ``axi_aclk``. ``scan_en`` drives the clock
gates' test pins and gets its own buffer tree.

Verification
------------

The reference model under ``model/`` is written from ``interface.rst``. The
testbench under ``tb/`` compares every trigger record and readout beat with
it, asserts the 28-cycle latency on every crossing and prints the worst
case. Its runs are listed in ``design_review.rst`` against the findings they
cover.
