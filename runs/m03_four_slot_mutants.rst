.. ===========================================================================
.. m03_four_slot_mutants.rst : surviving mutants of the four-slot level
.. ===========================================================================

==========================================
Run M3: Four-slot Surviving Mutants
==========================================

1. Purpose
==========

The sign-off of the four-slot level in run W2 drew its mutants from the same
RTL with ``WINDOW_SLOTS`` = 4 and ran the locked bench against them. It
caught 27 of the 30 mutants drawn over all modules and 18 of the 20 drawn in
control logic, against limits of 85% and 70%. The bench is locked, so each
survivor gets its argument here in place of a better test.

2. Results
==========

The following table gives each survivor and where its argument stands.

.. table:: Surviving and set-aside mutants at four slots

   ===  =======  ================================  =================================  ===================================
   No.  Draw     Place                             Change                             Outcome
   ===  =======  ================================  =================================  ===================================
   6    all      ``chunk_buffer.sv`` line 155,     Entry 16 of the metadata store     As in run M1, section 3.1 (number
                 ``g_meta[16]``                    loads whenever block 16 is the     5 in run M2)
                                                   spare block
   8    all      ``buffer_write_queue.sv`` line    Slot 3 retires without waiting     As in run M1, section 3.2
                 112                               for its bank write
   19   all      ``clock_gate.sv`` line 12, gate   The test enable of the gate of     Set aside, as in run M2,
                 of bank 0, high macro             bank 0's high macro is inverted    section 3.1
   27   all      ``assoc_lookup.sv`` line 300      ``h0_arriving`` loses its reset    As in run M1, section 3.3
   97   control  ``chunk_splitter.sv`` line 350    ``high_valid`` stuck at 1          As in run M1, section 3.4
   108  control  ``rewriter.sv`` line 143          ``active_bank`` toggles on         As in run M1, section 3.5 (number
                                                   discard steps                      107 there)
   ===  =======  ================================  =================================  ===================================

No survivor lies in the reorder manager, whose window logic is the only RTL
that the slot count changes. The draw at four slots adds mutant 5 there
(bit 1 of the window shift inverted in ``reorder_commit.sv``), and the
fragments run catches it. The other survivors are in the chunk buffer, the
lookup, the splitter and the rewriter, whose logic does not depend on the
slot count, so the arguments of runs M1 and M2 stand unchanged.

3. Not covered
==============

The survivors were not run again by hand at four slots. Their arguments rest
on the RTL of those units being the same at both slot counts, which the
define does not reach.
