.. ===========================================================================
.. m01_surviving_mutants.rst : the five mutants that outlived the bench
.. ===========================================================================

==========================================
Run M1: Surviving Mutants
==========================================

1. Purpose
==========

The mutants check of run S3 caught 27 of the 30 mutants drawn over all
modules and 18 of the 20 drawn in control logic. Each of the five survivors
was made again by hand in a copy of the RTL outside the repository and
judged in three ways:

* the twelve bench runs on the mutated copy,
* the real and the mutated design side by side under the same twelve runs,
  with every output port compared in every cycle,
* a property check of the affected units with SymbiYosys (ABC's PDR
  engine), in which the rest of the block is replaced by free inputs.

A mutant can be answered only by a test of behaviour that the *sctp_demux
Interface Specification* or the *sctp_demux Block Specification* states, or
by the reason why no such test exists.

2. Results
==========

None of the five changes behaviour that the specifications state, so the
bench is unchanged and no test was added. The following table gives each
mutant with the section that holds its argument.

.. table:: Surviving mutants

   ===  =======  ================================  =================================  ===================================
   No.  Draw     Place                             Change                             Outcome
   ===  =======  ================================  =================================  ===================================
   5    all      ``chunk_buffer.sv`` line 146,     Entry 16 of the metadata store     Equivalent at the ports (3.1)
                 ``g_meta[16]``                    loads whenever block 16 is the
                                                   spare block
   8    all      ``buffer_write_queue.sv`` line    Slot 3 retires without waiting     Timing only, which the
                 112                               for its bank write                 specifications leave free (3.2)
   27   all      ``assoc_lookup.sv`` line 261      ``h0_arriving`` loses its reset    Equivalent at the ports (3.3)
   97   control  ``chunk_splitter.sv`` line 350    ``high_valid`` stuck at 1          Shows only with ``tkeep`` holes
                                                                                      that the interface forbids (3.4)
   107  control  ``rewriter.sv`` line 143          ``active_bank`` toggles on         Shows only in ``m_axis_tdata``
                                                   discard steps                      while ``m_axis_tvalid`` is low (3.5)
   ===  =======  ================================  =================================  ===================================

The bench reaches every mutated condition. The next table counts, over the
twelve runs on the real RTL, the cycles in which the mutated signal would
have differed, and the cycles in which any output port of the mutant
differed from that of the real design.

.. table:: Mutated conditions under the twelve runs

   ===  ==================================================  ==============  ===========
   No.  Cycles with the mutated signal different            Output cycles   Runs failed
                                                            different
   ===  ==================================================  ==============  ===========
   5    925, enable of entry 16                             0               0
   8    1,202, slot 3 retired while pending (195 last       0               0
        beats)
   27   1, in the ``resets`` run                            0               0
   97   417, ``end_in_beat`` of an emitted beat             0               0
   107  140, non-final discard steps                        0               0
   ===  ==================================================  ==============  ===========

3. Arguments
============

3.1 Mutant 5
------------

The clock gate of metadata entry 16 loses ``ck_first & ~ck_close &
spare_valid``, so the entry also takes ``ck_user`` on later beats, on close
items and on idle cycles while block 16 is the spare block. The entry feeds
only ``meta_user``, which the rewriter uses only in the record header, in the
cycle after it reads beat 0 of a chunk (``return_first``), at the chunk's
first block. That block was the spare block when the chunk's first beat was
taken, and both designs write its entry on that edge with that beat's
``ck_user``. From then on the block is owned, an owned block is never the
spare block, so neither design writes the entry again, and the rewriter
reads it no later than the cycle in which it frees the block. The mutant's
extra writes therefore land only in an entry whose block is free or holds a
later part of a chunk, and a block that starts a chunk always gets a fresh
write first. A core reset frees every block, so the argument starts again.

The property check ran on ``chunk_buffer`` with the chunk-stream conventions
(a first beat only after a last one, a close item as one beat) and frees of
owned blocks only as assumptions. It proved that an entry which the mutant
wrote differently is never that of a block holding a chunk's first beat. The
same case for any owned block, a continuation block, is reached in 26
cycles, so the check is not vacuous.

3.2 Mutant 8
------------

With ``done[3]`` stuck at 1, slot 3 of the write queue retires as soon as it
is the oldest, even while the rewriter reads bank 1 and its beat waits. The
queue then reports the item done and frees the slot early. The property
check of the queue with the rewriter in front of it, any ingress pushes and
any release entries of 1 to 64 beats, proved that:

* no beat is ever pushed into a slot whose beat is not yet in its bank,
* a beat retired early is in its bank within two cycles of retiring, because
  the rewriter never reads one bank in three consecutive cycles (also
  proved).

Only close items carry 0 beats, and they are never released. With entries of
0 beats allowed, the check fails. A write result advanced by the mutant can be joined at the earliest in
the cycle after the early retirement, and the first read of a joined chunk
comes at least three cycles after the join (*sctp_demux Block
Specification*, section 6; the bench measured four). Every read therefore
returns the beat that was written, and the mutant changes only the cycle in
which a write result or ``s_axis_tready`` appears, by up to two cycles,
and only while the rewriter reads. The block specification bounds latency
from above and leaves free the interleaving of associations and the outcome
of sweeps racing commits, so no test of stated behaviour can see it. A
scratch sequence of continuous reordered traffic made the ports differ in
timing from cycle 1,564 on, and the bench still passed with every record
whole and in TSN order.

3.3 Mutant 27
-------------

Without its reset, ``h0_arriving`` takes ``start`` on a reset edge too.
``start`` needs ``issue`` unequal to ``tail``, which that edge clears, so the
mutant differs only in the one cycle after a reset edge that met a starting
lookup, with ``h0_arriving`` high. ``write_pending`` is then 0, so the key
bypass is unchanged, and the only effect is that ``match0_key`` loads a
compare result. ``match0_key`` is read only in a decision cycle
(``h1_arriving``). The property check proved that every decision follows an
``h0_arriving`` of the real design taken after the last reset edge, which is
at least one cycle after the spurious load and overwrites it. All state and
outputs are therefore equal. A reset with a starting lookup and decisions of
both kinds were reached, so the check is not vacuous.

3.4 Mutant 97
-------------

``high_valid`` feeds only ``end_in_beat``, and differs only when the output
beat is cut from the held beat with no beat arriving. That beat is emitted
only when the chunk ends in it or the held beat ends the packet. In the
second case ``low_last`` already sets ``end_in_beat``. In the first,
``beat_last`` is set by the length in both designs, and ``beat_error`` can
differ only if a lane of the chunk in the held beat has ``tkeep`` low while
that beat is not the packet's last. The *sctp_demux Interface
Specification*, section 1, requires all ones on every beat but the last. The
property check proved, with that rule assumed at the splitter's input, that
``beat_last`` and ``beat_error`` of both designs agree on every emitted
beat. Without the rule a counterexample appears within four cycles.

3.5 Mutant 107
--------------

On each discard step that is not the last of its entry, the mutant toggles
``active_bank``. A discard step reads nothing, and the entry's last step
reloads ``active_bank`` from the next entry, so every read uses the right
bank. With ``rd_enable`` low the macros ignore ``rd_bank``, and only the
chunk buffer's registered read select follows it, choosing which bank output
appears on ``rd_data`` in the next cycle. That cycle carries no returning
beat, since a step and a tail step exclude each other, so ``rd_data`` is
unused, except when a core reset edge falls there. The egress output
register loads on every reset edge, and ``m_axis_tdata`` then takes the other
bank's output while ``m_axis_tvalid`` is low. The property check of the two
rewriters on shared bank outputs proved every output equal in every cycle,
except ``rd_bank`` with ``rd_enable`` low and ``m_axis_tdata`` with
``m_axis_tvalid`` low, and found the second case in five cycles. The specifications give ``m_axis_tdata`` no value while
``m_axis_tvalid`` is low, as AXI4-Stream does, so the bench does not read
it.

4. Sign-off
===========

Run S3 recorded the mutants check as passing, with mutants 5, 8 and 27
surviving in the draw over all modules and 97 and 107 in the control draw:

.. code-block:: text

   PASS  mutants      2 of 2 items passed

``signoff run signoff/sctp_demux.toml --only design,bench,mutants -j 4``
then ran on commit 35bd747, whose bench gained a count check after run S3.
Of its 50 mutants the same five survived, under the same numbers:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 350 s
         all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
         control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   SIGNOFF PARTIAL sctp_demux (not signed off): 3 passed; not run: lock, ...

The following table compares the mutant results of the two runs.

.. table:: Mutant results before and after

   =========  ==========================  ==========================
   Draw       Run S3                      Run M1
   =========  ==========================  ==========================
   all        27 of 30 caught (90%)       27 of 30 caught (90%)
   control    18 of 20 caught (90%)       18 of 20 caught (90%)
   Survivors  5, 8, 27, 97, 107           5, 8, 27, 97, 107
   =========  ==========================  ==========================

5. Not checked
==============

The property checks ran on units cut out of the block, with the
assumptions stated above and with every clock gate modelled as a register
enable. They and the side-by-side bench are scratch files and are not kept
in the repository. The proof for mutant 8 covers the data path, while the
bound on the join-to-read latency rests on the block specification's
pipeline table and on measurement, not on a proof. No gate-level or
four-state simulation was run on the mutants.
