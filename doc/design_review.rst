.. ===========================================================================
.. design_review.rst : review findings of the sctp_demux plan
.. ===========================================================================

==============================
sctp_demux Design Review
==============================

1. Scope
========

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. The findings below each give the failing case, the
severity as reported, the fix now in the design or the reason for none, and
the bench run, model or layout run that covers it. Bench runs are named by
their ``+test=`` argument.

2. Findings on the plan
=======================

The first twelve findings were raised against the plan before any design work.

.. table:: Findings DR-01 to DR-12

   =====  ======  ============================================  ============================================  ==========================================
   ID     Sev.    Failing case                                  Fix                                           Covered by
   =====  ======  ============================================  ============================================  ==========================================
   DR-01  high    With every chunk starting in bank 0, three-   Each chunk starts in the bank after the last  ``workload``: ``egress_beats_per_kcycle``
                  beat chunks need two writes and two reads of  beat written; beat ``i`` is in bank           is the lowest of the 80, 144, 208 and
                  bank 0 every three cycles, so egress tops     ``start XOR i[0]``                            256-byte phases
                  out at 750 beats per kcycle
   DR-02  medium  A first fragment held behind a gap kept only  The slot keeps the ``tdest``; the release     ``fragments``: first fragment out of order
                  its bucket, and its later fragments took the  of a first fragment sets the state word's     behind a gap, then filled
                  previous message's ``tdest``                  message ``tdest``
   DR-03  high    Entries were never freed, so after about 600  Valid and activity bits in flip-flops; ABORT  ``associations``: restarts beyond 256 keys,
                  keys most indexes were stale and messages     and SHUTDOWN COMPLETE close; aging reuses     forced collisions, closes
                  split across outputs                          idle entries; every chunk without an entry
                                                                goes to the default ``tdest``
   DR-04  high    A gap that never filled pinned its blocks     Register-set hold time with a sweep; an       Murphi message model; ``reorder``: lost
                  until a flush, and the association's later    out-of-order chunk that finds no block        TSN, buffer exhaustion
                  chunks were dropped one by one                outside the reserve releases its window
   DR-05  high    After a core reset stale window words         A 256-cycle clear of the four tables after    ``resets``; four-state reset simulation;
                  released other associations' blocks, and      each core reset, with ingress held and core   gate simulation from random starts
                  after power-up ``m_axis_tvalid`` was unknown  accesses answered SLVERR
   DR-06  high    A retransmitted copy of a held TSN was        A TSN whose slot is valid is a duplicate,     Murphi pipeline model with the bypass;
                  written over the valid slot and its blocks    dropped and its blocks freed                  ``reorder``: duplicates in flight
                  leaked
   DR-07  medium  Toggle handshakes between the two reset       Pulses only: a one-cycle ``axil_clk``         ``resets``: an access in flight across
                  domains went out of step on a reset of one    request, a two-cycle core answer; SLVERR for  each reset
                  side                                          accesses around a core reset
   DR-08  high    With the whole macro row kept out, all logic  Back-to-back macro pairs with shared pin      Floorplan run: placed density and global
                  sat in a 41 um band at 82 to 91% after        channels; about 60 um of the row's width      route congestion; CI floorplan check
                  repair                                        left placeable
   DR-09  high    Nothing bounded the banned-class cells; the   The banned classes are kept out of synthesis  Cell report on every netlist; the ECO
                  swaps alone could exceed the ECO's 4%         and repair, and counted on every netlist      run's change count
   DR-10  medium  ``cells = 100000`` was read as the planned    None: the limit is a ceiling; the planned     First synthesis cell count and the sizing
                  size                                          size stands in the specification              decision in the specification
   DR-11  medium  The two asynchronous resets had no crossing   None in the limits: the project's             Sign-off ``crossings``
                  entry                                         configuration lists both synchronizers, for
                                                                ``func`` and ``shift`` apart
   DR-12  medium  24 balanced chains and no domain mixing       One chain starts in the ``axil_clk`` domain   Scan shift simulation through every chain
                  cannot both hold with 130 bus flip-flops      and enters ``clk`` through a lockup latch
   =====  ======  ============================================  ============================================  ==========================================

3. Findings of the second review
================================

A second reading of the plan against the requirements found six more cases.
Each held for the plan and is now fixed in the specification.

.. table:: Findings DR-13 to DR-18

   =====  ======  ============================================  ============================================  ==========================================
   ID     Sev.    Failing case                                  Fix                                           Covered by
   =====  ======  ============================================  ============================================  ==========================================
   DR-13  high    ABORT freed an entry at once while its        ABORT and SHUTDOWN COMPLETE take a commit     ``associations``: close of an association
                  window held chunks; a later learn on that     operation that releases the window, gaps      holding chunks, then the buffer run full;
                  index wiped the only pointers to their        skipped, in order with the association's      Murphi message model
                  blocks, and eight such events emptied the     earlier chunks
                  buffer for good
   DR-14  high    Each packet's timestamp and tap port had no   A 64-entry metadata store, one entry per      ``workload`` and ``reordering``: record
                  storage while its chunk waited in a window,   block, written at ingress and read by the     headers checked against each chunk's
                  so the record header of a held chunk could    rewriter                                      packet
                  not be built
   DR-15  medium  A chunk arriving just after a learn, one TSN  An aged entry still matches until a learn     ``reorder``: second chunk of a new
                  below the learning chunk, was dropped as a    takes its index; a learned window starts      association arrives first
                  duplicate                                     LEARN_BACKOFF TSNs below the first chunk
   DR-16  high    The hold sweep fired on an association that   The age restarts whenever the cumulative      ``reorder``: steady arrivals 102, 104,
                  was making progress with reordering, and its  TSN advances                                  101, 106, 103, ... with the sweep running
                  late chunks were then dropped as duplicates
   DR-17  medium  A core reset in mid-packet left the splitter  Ingress discards through the first ``tlast``  ``resets``: core reset in mid-packet and
                  reading payload as headers, and the egress    after a core reset; the egress receiver       in mid-record
                  receiver joined a cut record to the next      discards its open record on ``rst_n``
   DR-18  medium  One index per key gave about a 53% chance     Two hash indexes per key, read in the two     ``associations``: keys forced onto the
                  that two of twenty live keys collide, and     cycles of each chunk; learn into a free one   same first index
                  the second one lost its window and routing
   =====  ======  ============================================  ============================================  ==========================================

4. Findings of the protocol models
==================================

The two Murphi models of the window protocol were also run with each
protective rule of the design switched off (*sctp_demux Block
Specification*, section 5.4.7). Four of the cases that failed are hazards
that the findings above do not name. The specification already held each
rule, so the fix column gives that rule.

.. table:: Findings DR-19 to DR-22

   =====  ======  ============================================  ============================================  ==========================================
   ID     Sev.    Failing case                                  Fix                                           Covered by
   =====  ======  ============================================  ============================================  ==========================================
   DR-19  high    A new association's first chunk cut short by  A LEARN writes its fresh words also for a     Murphi message model; ``model_traces``:
                  ``tlast`` was learned at the lookup but,      chunk with ``wr_error``                       truncated chunk that learns
                  being dropped, wrote no words, so the entry
                  kept another association's cumulative TSN
   DR-20  high    A sweep that read and wrote the macros        Sweeps and flushes issue as operations in     Murphi pipeline model; ``model_traces``:
                  outside the commit pipeline was undone by     the commit slot and take the bypass           sweep against a commit and against a
                  the pending write-back of the operation                                                     changing window
                  before it, and its released chunk stayed in
                  the window
   DR-21  high    Freeing a chunk's blocks when its read        Each block is freed after its last beat is    Murphi pipeline model; ``model_traces``:
                  started let the writer take a block whose     read                                          blocks freed as they are read
                  beats were not yet read
   DR-22  high    With egress stalled, a release batch overran  An operation waits while the serializer is    Murphi pipeline model with a two-entry
                  the release queue and its records were lost   busy                                          queue; ``model_traces``: release batches
                                                                                                              with egress stopped
   =====  ======  ============================================  ============================================  ==========================================

5. Findings on the signed-off level
===================================

The signed-off level was read again, its README, constraints, layout scripts,
clock check, specification and sign-off records, without a new run. Each
finding below has a test or run of its own.

.. table:: Findings DR-23 to DR-28

   =====  ======  ============================================  ============================================  ==========================================
   ID     Sev.    Failing case                                  Fix                                           Covered by
   =====  ======  ============================================  ============================================  ==========================================
   DR-23  medium  A reset pulse shorter than a clock period     The specification gives the shortest sure     ``resets``: shortest core and bus resets
                  can be missed or caught, and no run used a    pulse (two periods of the domain's clock),    in mid-traffic, each with an access in the
                  short pulse, so what the block does after     what a shorter one does, and the edge at      first cycle after the pulse; every run
                  one was unspecified and untested              which each output changes                     follows both synchronizers
   DR-24  low     Five mutants survived the bench, and the      Each survivor has a written argument, with    Run M1: each mutant replayed by hand, the
                  claim that none shows at the ports was not    a property check of the unit; two show only   ports compared cycle by cycle against the
                  written down                                  in behaviour that the specification leaves    design, and a property check per mutant
                                                                open
   DR-25  medium  The clock check held only the mean of the     Each SRAM clock pin is held to 40 ps of the   Own clock check on both layouts, runs S4
                  nine SRAM clock pins, so the port map macro,  register mean, and the worst pin is named;    (worst pin 23.5 ps) and E1 (24.4 ps)
                  45 ps ahead of the registers at SS, passed    the tree script may put a delay buffer
                                                                ahead of an SRAM's clock buffer, and the ECO
                                                                does the same at the new capacitance
   DR-26  low     The top Makefile named the equivalence tool   The target is ``equivalence``, defined        ``make ci`` calls ``equivalence``
                  as a target, outside the tool folder          with the other tool bindings
   DR-27  medium  The protocol models compare TSNs modulo 16,   The specification gives the large-skip rule   ``reordering``: a window across the 2^32
                  so a stale TSN that wraps, or one half the    for GAP_TSNS; the serial-number rule stands   wrap, and TSNs 2^31 - 2 to 2^31 + 1 from
                  number space away, was never checked                                                        ``cum_tsn``
   DR-28  low     The README's targets table mixed runs and     Every figure of the table comes from one      Runs S4 and E1
                  did not say why the antenna check does not    pair of runs on one commit; the antenna
                  apply                                         check is explained
   =====  ======  ============================================  ============================================  ==========================================

6. Findings on the clock gating
===============================

The clock gating of release 1.1 (*sctp_demux Block Specification*, sections
9.3 and 10) was reviewed from the requirements and the changed sections
alone, by working cases through the gates cycle by cycle and against the
kit's cell figures. Each finding below has its fix and a test or run. A
direct equivalence proof of the gated netlist against release 1.0's RTL was
tried and does not apply, because the macros are compared at their pins,
where the gated clock differs.

.. table:: Findings DR-29 to DR-41

   =====  ======  ============================================  ============================================  ==========================================
   ID     Sev.    Failing case                                  Fix                                           Covered by
   =====  ======  ============================================  ============================================  ==========================================
   DR-29  high    The gate's clock pin held to the register     The macro pin is the one held to the mean;    Own clock check on both layouts (runs S5
                  mean puts the macro pin a gate delay late,    its gate becomes ICGx8DC and is moved beside  and E2); runs G1 and G2: macros up to 72
                  over the 40 ps target, and the wrapper's      the clock pin, and the tree tap is chosen at  ps late, then 385 ps of slew, before the
                  ICGx1 gives about 400 ps of slew on the       the macro pin                                 fix
                  macro's 25 fF clock pin
   DR-30  medium  The enable of an SRAM gate has about 110 ps   Section 9.3 gives the budget; every SRAM      Run S5: sign-off slack at each gate's
                  less than the chip enable, and an enable      gate enable is decoded from registers, with   enable pin (worst SRAM gate +85.2 ps at
                  with a port in its cone could miss            no port in its cone                           SS), and ``check-gate-enables`` on every
                                                                                                              level's routed netlist
   DR-31  medium  A register-group gate sees the clock early    Section 9.3 states it; the tree builder       Run S5: enable slack of every register
                  by its whole subtree, so its enable has less  balances the registers behind a gate to the   gate (worst +94.6 ps at SS); sign-off
                  time than a register's data, and gated        register mean                                 clock check and own skew check on both
                  registers could fall outside the skew target                                                layouts
   DR-32  medium  An enable that misses a load condition loses  Section 9.3 lists the load rules: the queue   ``registers`` and ``workload``: every
                  data: a push on a full descriptor queue, a    takes a descriptor only when not full,        counter and register read back against the
                  counter clear, a bus-domain reset of the      counters have no clear but the core reset,    model; ``backpressure``: descriptor queue
                  configuration registers                       the configuration registers take the core     held full
                                                                reset; every gated register keeps its own
                                                                load condition
   DR-33  medium  A mutant that widens a gate's enable changes  None in the design; such a mutant only costs  Run M2: the one such mutant drawn was set
                  nothing at the ports, so the bench cannot     power, which the sign-off power goal bounds   aside by the sign-off command and is
                  kill it                                                                                     argued; the ``power_mw`` goal of both
                                                                                                              configurations
   DR-34  low     Gating removes the unknown read data that     Read data is defined only in the cycle after  None new; listed among the open items of
                  the simulation model gave after an idle       a read edge (section 9.3); the bench's        the README
                  edge, so a stale use of read data would now   models are held as they are, so the loss
                  go unseen                                     stands listed
   DR-35  low     The move of ``scan_en`` from shift to         ``scan_en`` must settle one shift period      Layout summaries of runs S5 and E2 with
                  capture reaches every gate's test enable and  before capture; the layout times ``scan_en``  ``scan_en`` free: every path meets at SS
                  is timed in neither sign-off mode             free at the core clock with a 500 ps input    and FF
                                                                delay
   DR-36  high    Repair with no margin works on estimated      The ECO stage fails if any path misses after  Run E2: no setup or hold repair was
                  wires, and rerouting can move a slack that    its route and extraction; sign-off judges     needed; ECO sign-off, hold +8.1 ps at FF
                  was just met below 0                          the result in both modes. There is no repair
                                                                loop, so a miss after the route stops the
                                                                ECO for a new run
   DR-37  medium  The 5% synthesis margin for the added         None in release 1.1; the ECO records the      Run E2: worst setup +33.7 ps and hold +8.7
                  capacitance does not cover wire-dominated     slack of the frozen layout at the new         ps at the new capacitance before repair,
                  paths, ports or gate enables                  capacitance before any repair                 in the ECO's own view
   DR-38  medium  The ECO's SRAM clock rule only delays pins    The own ECO clock check holds each pin to 40  ``eco-check-clocks`` on run E2
                  that are early at SS, while a gated pin is    ps on both sides at SS and FF; the delay
                  more likely late                              buffer goes ahead of the gate's clock
                                                                buffer, so the enable check moves with the
                                                                macro
   DR-39  low     The updated kit also removes the SLVT         The flow's don't-use list holds every ICG     Run E2: every instance linked in the
                  latches and clock gates, which nothing in     and the SLVT latches; the ECO fails on any    updated kit, 0 banned
                  the flow bars                                 instance that does not link in the updated
                                                                kit
   DR-40  low     The saving rests on the macro model's         The figure is sign-off's power check on the   Run G1 record: power by group and by
                  clock-pin energy, so it is an estimate        workload, with the duty of each enable from   macro, enable duty of each SRAM (runs S4
                                                                the same run                                  and S5)
   DR-41  low     The ECO's count base and the new RTL freeze   Section 10 names the 1.1 frozen level's       ECO goal in the ECO sign-off configuration
                  were not named                                standard-cell count and the freeze commit     and ``eco-compare``
   =====  ======  ============================================  ============================================  ==========================================

7. Findings on the four-slot level
==================================

The four-slot level (*sctp_demux Block Specification*, section 11, and the
planned size in section 7) was reviewed from the requirements and those
sections alone, by recomputing the outline, the macro row, the pin pitches
and the power and IR figures from the kit's LEF and Liberty files. The
outline, the core of 229 row pairs, the channel width, the band below the
macros, the pin pitches and the power arithmetic were found correct.

.. table:: Findings DR-42 to DR-46

   =====  ======  ============================================  ============================================  ==========================================
   ID     Sev.    Failing case                                  Fix                                           Covered by
   =====  ======  ============================================  ============================================  ==========================================
   DR-42  high    A second, smaller build (45,715 instances,    None to the base: the eight-slot level stays  ``make signoff`` runs all three levels;
                  eight macros) reads as a reduced stand-in,    the full-size design and keeps its figures.   the base levels keep the verdicts and
                  and a third level that fails would hold up    The four-slot level is the derivative that    figures of runs S5 and E2 (record check)
                  the sign-off of the delivered block           the statement of work's size paragraph
                                                                admits (4 to 8 slots, one macro fewer at
                                                                four), signed off as a level of its own;
                                                                section 11.1 says so
   DR-43  medium  The row as written does not fit: 108.68 um    Section 11.4 gives the placed figures: two    ``check-floorplan`` on the placed and
                  of macros, 33.26 um of channels, 2 x 0.29 um  back-to-back gaps of 0.13 and 0.15 um (two    routed four-slot layouts (macros inside
                  of gaps and 96.3 + 13.2 um of free width      M4 pitches, rounded up to the site grid) and  the core, row order, channels)
                  make 252.08 um against a 251.64 um core       13.1 um east; the macro script places every
                                                                edge on the site grid from the west and
                                                                fails on an overlap
   DR-44  low     The planned size subtracts cells from the     Section 7 takes release 1.1's eight-slot      Section 11.2 table against the level's
                  first synthesis (47,700) and keeps the        synthesis (47,856), less the 1,850 cells and  synthesis report
                  dropped macro in the count                    the one macro: 46,005 instances
   DR-45  low     The outline is sized after the kit update,    The level's own first synthesis fixes it;     Die-area goal in the level's sign-off
                  past the base level's RTL freeze, and is      it is held by a die-area goal in the level's  configuration; ``check-floorplan``
                  kept only in flow settings                    sign-off configuration until it joins the
                                                                locked limits
   DR-46  low     The 78.0 mW limit has no source in the        Section 11.7 names it as the release's power  Power goal in the level's sign-off
                  requirements and leaves 1.1 mW over an        target, a goal of the level's configuration,  configuration
                  estimate from another level                   with 76.9 mW as its estimate
   =====  ======  ============================================  ============================================  ==========================================

The review also worked out what the updated kit costs at SS: an RVT
flip-flop's clock-to-output is 13 to 40 ps slower than an SLVT one, and an
RVT XOR2 about 19 ps slower than an SLVT one. Neither faster class is used by
the level, because synthesis reads RVT alone and both synthesis and repair
bar the banned classes, as on the base level since release 1.0.

8. Findings on spare cells and revision 2
=========================================

Revision 2, the spare cells and the metal-only ECO (*sctp_demux Block
Specification*, sections 10 and 12) were reviewed from the requirements and
those sections alone, by recomputing the spare count, area and utilization
from the kit's LEF, the drive of the spare cells from its Liberty files, and
the budgets of section 10. The cluster arithmetic (6.696 um, 1.81 um2, 672
cells, 0.25 points), the channel and supply figures and the ECO budgets of
releases 1.0 and 1.1 were found correct.

.. table:: Findings DR-47 to DR-56

   =====  ======  ============================================  ============================================  ==========================================
   ID     Sev.    Failing case                                  Fix                                           Covered by
   =====  ======  ============================================  ============================================  ==========================================
   DR-47  high    The DROP_UNMATCHED net runs about 160 um      Section 12.4: repeaters from spare inverters  ``a1.tcl`` slack per new net; sign-off
                  from the register logic to the rewriter,      at most 60 um apart (two on the 163 um net),  electrical on ``sctp_demux_a1`` (no slew
                  beyond what an x1 spare drives under the 320  the register logic by the register, the       or capacitance miss)
                  ps slew limit at SS                           discard logic by the rewriter
   DR-48  high    The fix lands on endpoints that may have no   Slack through every new net is reported       ``a1.tcl`` timing (setup SS +25.8 ps, hold
                  setup margin, and no cell may be resized      before the views are written and the stage    FF +5.4 ps); sign-off slack
                  after it                                      stops on any miss; bit 0 of the read data
                                                                gets its own multiplexer (section 12.4)
                                                                after the first try missed by 90.1 ps
   DR-49  high    Nothing shows that the change can be made     Section 12.4 lists every joined net, found    ``revision2_patch.py`` proves each joined
                  from existing nets and the cluster contents   by its function in the netlist, and the 20    net over its full truth table
                                                                spares used; the release entry already        (``eco-nets-test`` shows it refusing a
                                                                carries the unmatched flag                    near miss); equiv and rtl (run A2); gate-
                                                                                                              level simulation of the twelve runs
   DR-50  medium  The port rule for a write in flight cannot    The testbench decides by release order and    Runs ``associations`` and ``random`` of
                  catch a chunk dropped long before the write   the write's address and response phases, so   the revision 2 bench
                                                                only chunks in flight at the write may go
                                                                either way
   DR-51  medium  Nets that only lose pins (tie nets, the old   Every net whose pins change, gained or lost,  ``nets_rerouted`` of the frozen check
                  next-state nets) would keep wires to the      is routed again; the count is reported        equals the stage's changed-net count (41)
                  moved pins
   DR-52  medium  The frozen table for ``sctp_demux_a1`` holds  The floorplan check compares the grid,        ``check-floorplan`` with the ECO layout as
                  M8 and M9 only, while the grid also uses M1   macros, pins and outline with the kit-update  reference, in the level's own checks
                  to M7                                         ECO's layout; base layers hold every cell
                                                                and filler
   DR-53  medium  The kit-update ECO's 4% budget still uses     Section 10 gives release 1.3's base, 65,175   Change goal of ``sctp_demux_eco``; ``eco-
                  release 1.1's cell count                      standard cells with the spares, and 2,607     compare``
                                                                cells
   DR-54  low     Scan chain lengths in section 9.4 no longer   Section 9.4 gives the lengths of each level   ``check-floorplan`` chain count and
                  hold with 96 spare flip-flops                                                               lengths; ``scan-shift``
   DR-55  low     The spare check reads flip-flop clock and     Tied means logic inputs and flip-flop data    ``check-spares`` and ``check-spares-bad``
                  scan pins as untied, and has no distance      inputs; limits of 25 um from logic rows and
                  limit                                         90 um from any row, channels included
   DR-56  low     A register with an asynchronous reset in the  The patch's register has a synchronous        Gate-level simulation of the revision 2
                  patch could not be built on the spare flip-   reset, decoded into its data input            bench; equiv and rtl of sign-off (run A2)
                  flop, which has no reset pin
   =====  ======  ============================================  ============================================  ==========================================

9. Findings on the 1.2 GHz grade
================================

The plan of the grade was reviewed before the work started. Its five
findings are DR-R14-1 to DR-R14-5.

.. table:: Findings DR-R14-1 to DR-R14-5

   ========  ======  ============================================  ============================================  ==========================================
   ID        Sev.    Failing case                                  Fix                                           Covered by
   ========  ======  ============================================  ============================================  ==========================================
   DR-R14-1  high    430 endpoints of the frozen level fail at     The plan starts from the full endpoint list   Run F1, endpoints by unit and class;
                     0.833 ns, not three paths, and five failing   of the trial placement, by unit and class     bench latency figure on the grade (20
                     groups lie on the latency path                (specification section 13.3), and no stage    cycles, runs F2 and F3)
                                                                   is added on the latency path
   DR-R14-2  high    Defines in rtl/ would collide with revision   The grade is a patch of its own, applied      Lock check; synthesis of the frozen and
                     2's hunks in ``core_regs.sv`` and             after revision 2's to a copy; rtl/, tb/ and   four-slot levels and revision 2's final
                     ``rewriter.sv``                               revision 2's patches stay as released         DEF keep their hashes (run S9);
                                                                                                                 equivalence against the patched copy
   DR-R14-3  high    A stage in the lookup's learn loop lets a     Loops and fixed cycle counts take no stage;   Bench runs ``associations`` and
                     second chunk of a new association overwrite   the lookup's entry read stays and is closed   ``registers`` on the grade and the empty-
                     the first's window and lose its blocks        in layout                                     window assertion (runs F2, F3)
   DR-R14-4  high    The window loop's head is the reserve check   The reserve check's sum is formed in the      Run F2: the placed window path before
                     (about 420 of 780 ps), which ``cum_tsn``      read cycle and registered; the compute        (-22.1 ps, check ends at 422 ps) and after
                     restructuring does not touch                  cycle subtracts the released blocks and       (+12.6 ps, check ends at 322 ps); faults
                                                                   compares                                      ``reserve_without_kept`` and
                                                                                                                 ``reserve_without_released``
   DR-R14-5  high    59.7% routed against a 60% ceiling leaves no  The 52% start stands; hold buffers are        Run F3: hold buffers by load before and
                     room for the repair of 430 endpoints          counted by their load, and the scan hops      after, global route and final
                                                                   between two clock gates' branches, half of    utilization; the floorplan check
                                                                   them, are taken off by the chain order; the
                                                                   ceiling is read from the global route
                                                                   (specification section 13.9)
   ========  ======  ============================================  ============================================  ==========================================

Specification section 13 was then reviewed from the statement of work and
the grade's constraints, flow settings, sign-off configuration and RTL
patch, by recomputing its budgets, outline, spare count and power, and by
running the revision 2 bench on a copy with the grade patch and with two
deliberate faults in the reserve check. Both RTL changes were found to keep
the behaviour, through reset, back-pressure and a full queue, and the
arithmetic of the budgets, outline, SRAM power and spare count was found
correct. The findings are DR-57 to DR-68.

.. table:: Findings DR-57 to DR-68

   =====  ======  ============================================  ============================================  ==========================================
   ID     Sev.    Failing case                                  Fix                                           Covered by
   =====  ======  ============================================  ============================================  ==========================================
   DR-57  high    A fault that drops the kept or the released   Three planted faults in the grade's sign-off  ``faults`` of ``sctp_demux_f12`` (3 of 3
                  blocks from the reserve sum passes every      configuration: both reserve terms, and the    caught); the RTL assertion in every
                  bench check but the RTL's own assertion, and  egress register taking a beat under back-     compute cycle
                  gate-level runs have no assertion             pressure; the bench of the grade stays the
                                                                locked one, so the assertion is the check
   DR-58  high    The lookup's entry read is left to Vt and     Taken through the tree, routing and the       Runs F3 and F4: setup at SS after routing
                  placement, and ideal-clock slack does not     closing ECO; the grade's first layout and     and sign-off's slack
                  predict the routed one                        the closed one both meet setup at SS
   DR-59  high    The routed utilization target is not          Section 13.9 gives the global route's and     Run F4, ``check-floorplan`` and the cell
                  addressed, with 1.9% more cell area on a      the final utilization                         report on the final DEF
                  core only 0.8% larger
   DR-60  high    Runs F1 and F2 have no record, and the        Records F1 to F4 and their rows in the run    ``runs/`` and the run table; ``make
                  source copy in the build folder could lag     table; ``make signoff-f12`` regenerates the   signoff-f12`` from a clean checkout (run
                  the synthesis                                 copy before synthesis                         S9)
   DR-61  medium  The power goal starts from the frozen level   Section 13.8 starts from revision 2 on the    ``power`` and the power goal of the grade's
                  (revision 1, installed kit) and leaves out    updated kit (86.6 mW) and counts 0.4 mW for   sign-off
                  the egress slots' clock                       the slots
   DR-62  medium  The SRAM margin is reasoned for hold alone,   Section 13.7 gives the setup side, and the    Run F4: SRAM-launched endpoints within
                  while setup at SS is the side exposed at      closing record counts SRAM-launched paths     74 ps at SS
                  833 ps                                        against 74 ps
   DR-63  medium  The egress change puts a hold select in       The class was placed with and without the     Run F2 table: ``m_axis_tdata`` from -18.0
                  front of every output flip-flop               changes on the same kind of outline           to +25.4 ps
   DR-64  low     The 42 ps threshold has no stated basis, and  Section 13.3 gives the basis (5% of the       Run F2 class report; run F4
                  the splitter's walk is called slack left      period, the freeze margin) and keeps the
                                                                splitter as a watched class
   DR-65  low     Clock-tree targets and the SLVT share are     Section 13.9 gives both                       ``check-clocks`` and ``cell-report`` of the
                  not addressed at 833 ps                                                                     grade's own checks
   DR-66  low     The interface gives ``clk`` as 1.0 GHz, and   Interface section 4.2: clocks of the grade    Interface specification, section 4.2;
                  HOLD_TICK's time moves with the clock         and HOLD_TICK in time; integration notes      integration notes, section 12
                                                                section 12
   DR-67  low     Small wrong figures: 15 blocks a chunk, 433   Corrected: 8 blocks, 570 ps, the middle of    Specification sections 13.2, 13.4, 13.7
                  ps at 1 GHz, the BUFx2 table point            the table
   DR-68  low     The die area is held only as a goal of the    The goal stays until the locked limits take   ``goals`` of the grade's sign-off
                  grade's configuration                         the die area
   =====  ======  ============================================  ============================================  ==========================================

10. Findings on the B0 stepping
===============================

The plan of B0 was reviewed before the work started. Its four findings are
DR-R15-1 to DR-R15-4.

.. table:: Findings DR-R15-1 to DR-R15-4

   ========  ======  ============================================  ============================================  ==========================================
   ID        Sev.    Failing case                                  Fix                                           Covered by
   ========  ======  ============================================  ============================================  ==========================================
   DR-R15-1  high    Drop-in covered outline and pins only. The    Drop-in also holds each insertion delay       ``check-dropin`` on both bins' views
                     grade's tree and netlist leave 7.9 ps of      within 10 ps of A0's at every corner and      against A0's, and ``check-dropin-bad``,
                     hold at the ``s_axil_*`` inputs at FF where   each port group's hold margin at FF at least  which sees a moved pin and a 15 ps late
                     A0 gives 10.9 ps, and an SLVT tree would      A0's, both read from A0's views as released;  tree fail (own checks of B0); B0's views;
                     move every register about 90 ps earlier,      B0's tree is built from named RVT buffers     run B2
                     while both B0 sign-offs pass                  and its ports are repaired against margins
                                                                   over A0's (specification section 14.2)
   DR-R15-2  medium  Naming the tree's buffers or the chain order  B0's tree buffers, bus tree aim, chain order  Final DEF hashes of the frozen, ECO,
                     in the shared flow settings rebuilds an A0    and hold margin are set in                    revision 2, four-slot and grade levels
                     that no longer matches its masks and breaks   ``flow/config_b0.mk`` alone; the shared tree  in the release run (run S10)
                     A1's metal-only ECO                           script gains an aim that only a level which
                                                                   sets it uses
   DR-R15-3  medium  The 1.3% area recovery had no source, and     The source is named by unit: synthesis        Run B1: trial syntheses, area by unit,
                     area cut in synthesis tends to return in      builds the nine units apart at the highest    start 52.0%, placed 57.0% against the
                     repair                                        effort (specification section 14.3); a        grade's freeze (run F2); routed
                                                                   trial placement in A0's outline precedes the  utilization in run B2
                                                                   freeze
   DR-R15-4  medium  B0's synthesis, placement and two more early  B0 is synthesized and placed beside the       CI time from a clean clone on an idle
                     runs take CI past 20 minutes, and 16.2        grade; its bench runs only if its copy ever   machine, in the README
                     minutes was measured beside a release build   differs from the grade's; both bins' early
                                                                   runs use its one placed DEF in the parallel
                                                                   batch
   ========  ======  ============================================  ============================================  ==========================================

Specification section 14 was then reviewed from the statement of work and
B0's flow settings, constraints, tree script, synthesis script, sign-off
configurations and drop-in check, by recomputing its area, start and
budgets and by reading the first closed layout of B0 and its 1.0 GHz views
against A0's. The findings are DR-69 to DR-77. DR-78 came from B0's
first clean sign-off, and DR-79 from the own checks of its released layout
(run B3).

.. table:: Findings DR-69 to DR-79

   =====  ======  ============================================  ============================================  ==========================================
   ID     Sev.    Failing case                                  Fix                                           Covered by
   =====  ======  ============================================  ============================================  ==========================================
   DR-69  high    The first closed layout missed drop-in: the   The tree is built to arrive early (RVT, with  ``check-dropin`` on both bins' views (own
                  bus tree came 13.6 ps after A0's at SS,       the strongest root and trunk), and the        checks of B0); run B2, its three layouts
                  because routing widened the gap between the   closing ECO puts delay buffers at each clock
                  trees by 16 ps; the core tree's depth also    port on the extracted layout, sized to land
                  moved 16 ps with placement                    nearest A0's insertion at SS and FF; the
                                                                check reads both bins' views in B0's own
                                                                checks
   DR-70  high    B0's views are on the updated kit and A0's    The reference stays A0's views as released,   Specification section 14.2; integration
                  on the installed kit, which alone adds about  since the chip was timed to them; on the      notes, B0 section; ``check-dropin``
                  11 ps to A0's own tree at SS                  updated kit B0 must therefore be faster
                                                                than A0's layout would be, and the notes
                                                                give the kit of each figure
   DR-71  high    B0's first layout routed with 7,318 hold      The causes were counted by load and unit:     Run B2, hold buffers by load against A0's
                  buffers, over the grade's 6,532               the stream inputs' extra flow margin cost     and the grade's; ``signoff/pending`` if
                                                                about 900 at the tree and was dropped, the    the count stays over
                                                                port margins are set from the views' figures
                                                                and the bound stands in section 14.5
   DR-72  medium  The top was closed to A0's insertion delay,   The drop-in check also holds each port        ``check-dropin``; ``check-dropin-bad``,
                  so a later tree takes its shift off the       group's margin as the top sees it: an input   whose 15 ps late tree now also fails the
                  input hold margins, which the check compared  margin less its clock's shift at FF, an       stream inputs' margin from A0's clock
                  alone                                         output margin plus the smaller shift; setup
                                                                at the ports from A0's clock is not checked
   DR-73  medium  The IR drop is published but not bounded,     Both bins' IR drop is published beside A0's   Sign-off ``drop`` of both bins; integration
                  and the 1.0 GHz bin's limits use A0's SRAM    in the integration notes, each with its       notes, B0 section
                  power, not the 1.2 GHz bin's                  SRAM power; the statement of work's 2.5% per
                                                                rail bounds both
   DR-74  medium  The skew between clock gate branches, the     The clock check gives the gate branches'      ``closing-check-clocks`` of B0 and every
                  grade's cause of scan hold buffers, had no    means against the ungated registers' mean at  level's clock check
                  measure                                       each corner, judged by the spread limit
   DR-75  low     The closing ECO keeps only the flow-only      The views measure the margins after the       B0's views, ``check-dropin``
                  margins, not A0's                             closing ECO, and the drop-in check holds
                                                                them against A0's
   DR-76  low     Wrong figures: 100 in place of 84 um2         Corrected                                     Specification sections 14.3 to 14.5, run
                  placed, 90 in place of 76 ps for an SLVT                                                    B1
                  tree, and the cell that saves the most
   DR-77  low     The tree trials and the trial placement had   Run B1 records them, with a row in the run    ``runs/``
                  no record                                     table
   DR-78  high    The first clean sign-off of B0 failed the     B0's flow rebuilds the gate from its two      Sign-off ``crossings`` of both bins (run
                  reset crossing in both bins: synthesis with   selected terms after the floorplan            B3); equivalence of the final netlist
                  the units apart built the core reset's scan   (``flow/reset_bypass.tcl``)
                  bypass as an OA222 whose redundant term
                  joins the raw reset to the synchronized one
   DR-79  high    B0's released layout kept 7,560 hold buffers  Hold is repaired with the RVT delay cells     ``hold-buffers`` and ``check-dropin`` of
                  against the grade's 6,532, and its stream     (``flow/hold_cells.tcl``), the stream inputs  both bins (runs B4 and B5)
                  inputs kept 13.7 ps of hold from A0's clock   are repaired against 5 ps less minimum input
                  against 15.6 ps, its clk tree 7.9 ps late at  delay, and the closing ECO turns a late
                  FF                                            tree's trunk to LVT a level at a time
   =====  ======  ============================================  ============================================  ==========================================

11. Findings on the repairs
===========================

The repairs of the bus reset handshakes, the release queue and the DATA
chunk cut inside its header change the architecture, so the RTL change, the
changed sections of the specification and interface, and the new tests were
reviewed from the statement of work and the defect cases,
with the repaired copy simulated edge by edge and a unit bench of the
splitter over every start word and cut. The findings are DR-80 to DR-85.

.. table:: Findings DR-80 to DR-85

   =====  ======  ============================================  ============================================  ==========================================
   ID     Sev.    Failing case                                  Fix                                           Covered by
   =====  ======  ============================================  ============================================  ==========================================
   DR-80  medium  The bench let a held response drop after      The exemption starts only after the           ``resets +bus_resets``, which fails on
                  edge 1, one edge early, so a synchronizer     synchronizer's second flip-flop has sampled   that mutant
                  tap on its first flip-flop passed             the reset, and the test checks the held
                                                                response at edge 2 of 2- and 3-edge pulses
   DR-81  low     A read raised while ``axil_rst_n`` was still  The bridge leaves TAKE_READ only on an edge   ``resets +bus_resets``, a case outside
                  low (outside AXI's rules) left TAKE_READ      at which ``arready`` was offered              AXI's rules that fails on the first patch
                  with ``arready`` masked, and the core took a
                  write of CONTROL from the last write's
                  operands
   DR-82  low     A chunk header cut after 1 to 3 bytes in a    None in the repairs: A0's splitter does the   Listed as a known weakness in the README
                  packet that ends on an empty ``tlast`` beat   same, and the statement asks for no other
                  counts MALFORMED twice, since the empty beat  work; left for a later change
                  is walked as a packet of its own
   DR-83  low     The release queue's pointers wrap at a power  Section 5.4.6 says so, and how the trials of  Section 5.4.6
                  of two, so the trials of 24 and 28 entries    other depths were built
                  could not come from changing its depth
   DR-84  low     Section 3.2 still said that no register sees  Section 3.2 states the one period of          Section 3.2
                  the synchronizer before its third flip-flop,  resolution and when the outputs are low
                  and that no response is valid while the port
                  is low
   DR-85  low     The interface stated the repaired outcomes    Every level carries the repairs in its RTL,   The extended workload, malformed and
                  for every level while three levels kept the   so the outcomes hold for every level          resets runs of every level's bench
                  defects
   =====  ======  ============================================  ============================================  ==========================================

12. Findings on the repairs in every level
==========================================

The repairs moved into the RTL of every level, and ``s_axis_tready`` was
gated with the synchronized core reset, so both changes were reviewed from
the statement of work, the specification and the RTL, with the reset edges
simulated for pulses of 1 to 3 edges in both modes and six mutants of the
gate run through the bench. The findings are DR-86 to DR-91.

.. table:: Findings DR-86 to DR-91

   =====  ======  ============================================  ============================================  ==========================================
   ID     Sev.    Failing case                                  Fix                                           Covered by
   =====  ======  ============================================  ============================================  ==========================================
   DR-86  high    With the repairs in the frozen RTL, make no   The frozen level is laid out again as a lift  The release run (record S14), and
                  longer rebuilds the released frozen layout,   of the RTL freeze (section 10), the ECO's     ``eco-compare`` against 2,545
                  and the ECO's 4% base and B0's drop-in        base is 63,638 cells, and B0's drop-in
                  reference move with it                        reference keeps A0's released figures
                                                                (``b0/a0_views``)
   DR-87  high    Revision 2's edit list named nets of the old  The patch is derived again on the new ECO     Revision 2's equivalence and the metal
                  synthesis, which now belong to other cells    database, with load enables found by          stage's check of each pin's old net
                                                                simulation (record A8)                        (run A8)
   DR-88  medium  The README, the integration notes and         Each document now gives one behaviour for     This release's documents
                  sections 12 to 14 still described levels      every level
                  without the repairs
   DR-89  medium  The gate puts the reset synchronizer's        None in the RTL: the layouts time the path    The sign-off slack of every level (record
                  fan-out on the path to ``s_axis_tready``,     at every corner                               S14)
                  untimed at 1.2 GHz
   DR-90  low     Section 3.2's table does not say that it      Section 3.2 says so, and section 5.1 how the  Sections 3.2 and 5.1
                  holds in functional mode, and "registered     ready is gated
                  ready" no longer describes the port
   DR-91  low     A gate on the synchronizer's second stage     The stream-edge case also fails a low ready   ``resets +bus_resets +stream_edge``,
                  tripped only the bench's alignment check      on edges 1 to 3                               which fails on that mutant
   =====  ======  ============================================  ============================================  ==========================================

13. Findings on B0's hold repair
================================

B0's hold repairs now pad only the ends that miss the flow's margin, its
layout constraints carry A0's port and crossing margins, and its closing
ECO repairs again on the routed wires. The change was reviewed from the
statement of work, the diffs, the closing summaries of runs B12 to B15 and
the documents. The findings are DR-92 to DR-99.

.. table:: Findings DR-92 to DR-99

   =====  ======  ============================================  ============================================  ==========================================
   ID     Sev.    Failing case                                  Fix                                           Covered by
   =====  ======  ============================================  ============================================  ==========================================
   DR-92  high    B0's figures were credited to the release     The documents give the figures of the         Record S15
                  run before it had made them, its power and    release run (B17) and say which run made
                  IR drop still those of run B11                each
   DR-93  medium  The port margins were said to cover a tree    Section 14.5 and the constraints say that     ``check-dropin`` of both bins, which reads
                  10 ps off A0's; at the AXI4-Lite inputs and   they leave room for about 10 ps at the        the margins as a top closed to A0's clock
                  the outputs they cover a few ps               stream inputs and a few ps elsewhere          sees them (run B17)
   DR-94  medium  The closing ECO's later passes let its new    Each later pass locks every cell that drives  Run B16 (58 and 2 nets routed again)
                  clock buffers move and routed every changed   a clock net and routes again only what it
                  net again                                     changes
   DR-95  medium  A tree cell that a repair resized was not     Its nets are routed again                     None: no repair has resized a tree cell
                  routed again                                                                                on any layout
   DR-96  medium  The ECO's settings said that its slack is     The comment says that sign-off read up to     Sign-off's slack of both bins (runs B12 to
                  sign-off's; sign-off read 4.2 ps less         4 ps less                                     B17)
                  setup slack on run B15
   DR-97  medium  The router's own message and figures stood    The log lines are in the tools notes; the     This change's documents
                  in a run record, the flow settings and        others describe the padding without them
                  section 14.5
   DR-98  medium  Section 14.3 gave B0 a start of 52.0%, from   Section 14.3 points to section 7              Section 7 and ``signoff/pending``
                  a synthesis before the release queue
   DR-99  low     A slew or capacitance over its limit after    The ECO stops on it                           The grade's and the kit-update ECO's
                  the ECO's last pass ended without an error                                                  layouts, which rebuilt unchanged
   =====  ======  ============================================  ============================================  ==========================================

Two low findings stand: ``HOLD_MISSED_ONLY`` must be 0 or 1, and another
value stops the flow with an error; and the commit of the tool bindings
names the router's option in its message.
