.. ===========================================================================
.. e02_kit_update_eco.rst : kit-update ECO on the release 1.1 frozen level
.. ===========================================================================

==========================================
Run E2: Kit-Update ECO of Release 1.1
==========================================

1. Purpose
==========

The kit-update ECO ran again, by the same ``eco/eco.tcl``, on the frozen
database of release 1.1 (run S5), from the clean checkout of commit c4f6522.
Its repair rule changed after run E1, and this run is the first with it.

2. What run E1 changed, and why
===============================

In run E1 every path already met at the new capacitance: setup +42.8 ps at
SS and hold +8.9 ps at FF in the ECO's own view, with ``scan_en`` free. The
router's repair reported no violation (RSZ-0098, RSZ-0033), and then padded
the endpoints that met hold by a few picoseconds, as it does for any positive
hold margin:

.. code-block:: text

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 955 endpoints meet hold too narrowly for coupling and
   variation. They are padded for up to 0.6 % of the area ...
   [INFO RSZ-0132] Resized 217 instances.
   [INFO RSZ-0032] Inserted 652 hold buffers.

The worst endpoint named in the repair's log moved from a scan input of the
chunk splitter's data register (+8.9 ps) to one of the ingress slice's and
then to the bus interface's ``write_turn`` register (+10.8 ps), so the
repair raised the worst hold slack by 1.9 ps with no endpoint failing. No
target needed it: sign-off had passed release 1.0's frozen level with
+7.7 ps of hold at FF. The 3 ps margin was therefore not needed, and the ECO
now runs setup and hold repair only when a path misses, with no margin
(*sctp_demux Block Specification*, section 10).

3. Results
==========

The ECO found nothing to do. No instance was of a banned class, every SRAM
clock pin lay within 11 ps of the register mean at SS (the rule acts beyond
20 ps early), and every path met at the new capacitance, so neither repair
ran and no cell changed:

.. code-block:: text

   banned instances swapped to RVT                 0
   worst setup slack before repair              33.7 ps
   worst hold slack before repair                8.7 ps
   setup repair skipped: every path meets setup
   hold repair skipped: every path meets hold
   cells changed                                   0  0.00 % of 64802, limit 4 %

Sign-off timed the ECO level with the updated kit's Liberty and extraction
rules. Its figures, against the frozen level's with the installed kit, are
given below.

.. table:: Frozen level (S5) and ECO (E2), sign-off

   ================================  ==============  ==============
   Figure                            S5              E2
   ================================  ==============  ==============
   Setup slack, func, SS/TT/FF       +55.0/221.4/    +47.9/214.4/
                                     302.3 ps        298.6 ps
   Hold slack, func, SS/TT/FF        +26.5/18.3/     +27.4/17.9/
                                     6.1 ps          8.1 ps
   Power, workload at TT             85.9 mW         86.2 mW
   Worst SRAM clock pin, SS/FF       10.3, 13.3 ps   10.8, 14.4 ps
   Standard cells changed            --              0 of 2,592
   ================================  ==============  ==============

The ECO's own view gave hold +8.7 ps at FF where sign-off gave +8.1 ps, and
setup +33.7 ps at SS where sign-off gave +47.9 ps, so the ECO's view was the
stricter one on setup and within 0.6 ps on hold.

4. The frozen check
===================

With no cell changed, the ECO's DEF is byte for byte the frozen DEF, and the
sign-off command's frozen check stops:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed
         error run: frozen.start is the final layout itself [open: tool: ...]

The change goal takes its figures from that check, so it has none. Both
stand open in ``signoff/pending`` as tool rows, and ``make eco-compare``
stands in. It reads both DEFs, counts the added, removed, resized and moved
standard cells against the 2,592 of the specification, and holds the
outline, the pins and every connection that no changed cell touches.
``make eco-compare-bad`` shows it reporting a moved cell, a shifted pin
shape and a grown die, each on its own line.

.. code-block:: text

   frozen standard cells     64802
   cells changed                 0  limit 2592
   pass: outline, pins and untouched connections as at the start

Every other check of the ECO sign-off passed:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed
   OPEN  goals        6 of 7 items passed
   SIGNOFF OPEN sctp_demux_eco (not signed off): 27 passed; open: frozen, goals;
     not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/sctp_demux_eco.toml --release``, on the same build,
admits no open item, so the two rows fail there:

.. code-block:: text

   ERROR goals        6 of 7 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL sctp_demux_eco (not signed off): 28 passed; failed: frozen, goals;
     not applicable: antenna, rebuilt, levels, faults

Two other starts were tried on a copy of the release 1.1 build, with
``--only frozen``. Neither gives the change goal its figures, so both rows
stay.

.. table:: Other frozen starts

   ====================================  ==============================================================
   Start                                 Result
   ====================================  ==============================================================
   The frozen level's routed database    refused by the command's database reader: ``incompatible
                                         database schema revision 0.139 > 0.129``
   The frozen routed netlist             only ``ports``, ``logic``, ``netlist`` and ``clock_tree`` may
                                         be kept. With ``ports`` and ``logic`` it passes (0 changes)
                                         and gives ``cells_added``, ``cells_removed`` and
                                         ``cells_resized`` (all 0), but no ``cells_moved``, and the
                                         pins, pin order and outline go unchecked
   ====================================  ==============================================================

5. Not covered
==============

The ECO has no repair loop. A path that repair fixed on estimated wires and
that misses again after the route stops the stage, and a new run is needed
(finding DR-36). Because nothing was repaired here, the estimate-to-extracted
spread of repaired paths was not measured.
