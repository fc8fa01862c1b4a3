Equivalence of the layout netlists with the RTL
===============================================

The tile's routed netlist and two netlists of the top were proved equal to the
RTL (``rtl/files.f``) with scan held off (``scan_en`` = 0), the scan outputs
taken off both sides, every clock listed, and at the top the eight tiles and
the eight SRAMs as boxes compared at their pins. The targets are
``equiv-tile`` and ``equiv-top`` in ``equiv.mk``, and ``test-equiv`` shows
that a flipped gate is refused. The commands live in ``tools/equiv.sh``.
Working folders are under ``build/equiv``, which is a real folder, because
the checker refuses paths through a link.

What ran::

    make equiv-tile
    make equiv-top EQUIV_TOP_NETLIST=build/equiv/snapshots/djt_top_4_groute.v
    make equiv-top EQUIV_TOP_NETLIST=build/equiv/snapshots/djt_top_final.v
    make test-equiv

The top was being laid out again during these runs, so its netlists were
copied to ``build/equiv/snapshots`` first.

Two proofs joined at the synthesized netlist
--------------------------------------------

The first attempt compared the RTL with the routed tile in one job, with the
synthesis stages as hints. It ended without an answer twice (760 s with no
reset named, 1,346 s with ``rst_n`` named), with the hints reported as used
only up to the synthesized netlist::

    hints "data only. With them: ladder: budget-exhausted: 80384 compare points are not decided"
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1344 s

The same job against the synthesized netlist passed in 15 s, and the
synthesized netlist against the routed one in 7 s. We therefore prove each
level in two steps: the RTL against the synthesized netlist with the stages
as hints, then the synthesized netlist against the layout netlist. Both claim
that every power-up of the second design, after the reset, acts as one of the
first, so together they prove the layout netlist against the RTL. Both have
to exit 0 with an equivalent verdict, and each has a budget of 600 s. A
synthesis run newer than the layout breaks the second step, which is the
right answer for a layout that is out of date.

Results
-------

=====================================  ===================  ====================  =========
Netlist                                RTL to synthesized   Synthesized to        Make wall
                                                            layout
=====================================  ===================  ====================  =========
``djt_tile/final.v`` (03:02)           equivalent, 10 s     equivalent, 7 s       18 s
``djt_top/4_groute.v`` (03:39)         equivalent, 16 s     equivalent, 8 s       25 s
``djt_top/final.v`` (03:56)            equivalent, 9 s      equivalent, 5 s       15 s
Tile with one flipped gate             equivalent, 15 s     not equivalent, 10 s  21 s
=====================================  ===================  ====================  =========

Every pass names what it assumes, for example at the top::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run
    starts from a reset, no tick of any clock counted: rst_n=0, axi_aresetn=0, all at once; ...
    control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their
    pins alone: 16

At the top 174 outputs and 7,680 box pins were compared. The 21,589
instances that the check dropped from ``4_groute.v`` are tap cells, and none
were dropped from ``final.v``. The case ``tests/cases/equiv_flipped_gate.sed``
turns the tile's first XOR2 into an XNOR2, and the check pointed at it::

    Verdict: NOT-EQUIVALENT (exit 1)
    suspect: _048267_ (XNOR2x1_ASAP7_75t_L) net _015348_, may have to be the golden's _015348_

The registers that the sign-off RTL check questioned
----------------------------------------------------

On the routed tile the sign-off RTL check failed 313 registers: 85 whose next
state it found to differ and 228 that it could not pair. The proof above
compares all 106 outputs and the next state of every RTL register word (565
points, 13,579 bits), and it holds, so none of these is a real difference.
The synthesis record lists every one of them as kept under its own name, so
the cause is the check's pairing rather than a register that synthesis
dropped or joined. In ``u_marker_pipe`` the pattern (``active_q[1..7]``
differ, ``active_q[8]`` only in the netlist) looks like a shift of one stage
in the names of its unpacked arrays.

========================  =========  =========  =====================================================
Instance                  Differ     Unpaired   Registers
========================  =========  =========  =====================================================
``u_marker_pipe.*``       85         12         ``active_q``, ``update_q``, ``g_stage[2..8].closed_q``
``g_join[0].u_join.*``    0          80         ``pair_count_q``, ``pair_enable_q``, ``u_track_fifo.*``
``g_join[1].u_join.*``    0          80         as in ``g_join[0]``
``u_close.*``             0          39         ``previous_q``, ``current_q``, ``next_q``, ``results_q``,
                                                ``wait_valid_q``
``u_sorter.*``            0          16         ``g_bank[0..1].unmatched_tracks_q``, ``g_bank[0..1].enable_q``
``u_config.*``            0          1          ``set_step_q``
========================  =========  =========  =====================================================

The 311 undecided lane sums rest on the check's random runs and did not fail
it.

Not checked
-----------

The proofs say nothing about scan mode, glitches or clock crossings (the top
runs with ``control_rule: off`` because it has two clocks), or about the
inside of the tiles and SRAMs at the top. At the top the checker counted no
clock ticks of the reset, so its proof starts from the state that the
asynchronous resets set, with the other registers free. The check of a
timed-out or undecided job was seen only in the first attempts, before the
script existed.
