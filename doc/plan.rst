.. ===========================================================================
.. plan.rst : implementation plan and specification of Ravenna-VHE
.. ===========================================================================

==========================
Ravenna-VHE implementation
==========================

Ravenna-VHE is the virtual hierarchy emulator of a shared-I/O PCIe switch.
It serves up to 64 virtual hierarchies from the switch's host ports and is
implemented flat in ASAP7 as one level, ``ravenna_vhe``, with 13 SRAMs and
about 50,000 standard cells at a core clock of 1.125 GHz. The behaviour at
the ports and registers is specified in the interface document; this
document gives the pipeline, memories, clocks and floorplan that implement
it.

1. Units
========

The RTL is split into the modules below, one module per file. The request
side and the completion side meet only at the tag pool, the trap's
completion queue, the bus-map sequencer and the register file.

=========================  ===================================================
Module                     Function
=========================  ===================================================
ravenna_vhe                Top level: resets, sweep status, port wiring
vhe_req_path               Request path, stages 0 to 5
vhe_classifier             Stage 1: request class, window and shadow address
vhe_window_lookup          Window macros, write buffer, window-op injection
vhe_vdsp_compare           Stage 2 compare of one vDSP entry
vhe_pick                   Stage 3: pick, bus remap, broadcast, trap decision
vhe_cfg_trap               Shadow macros, SEC-DED, templates, built completions
vhe_secded                 Extended Hamming encoder and decoder
vhe_req_rewrite            Stage 4: non-posted queue, tag swap; stage 5 output
vhe_cpl_path               Completion path, stages 0 to 4, and the merge
vhe_tag_pool               Free bitmap, tag table macros, allocator, scrubber
vhe_busmap_seq             Bus map macro, its sequencer and its reads
vhe_reg_port               reg_clk side of the register port
vhe_reg_file               Core-side registers, counters and handshake
vhe_skid                   Two-entry skid buffer
vhe_win_ram ... busmap     SRAM wrappers
vhe_clock_gate             Clock gate wrapper
vhe_sync, vhe_reset_sync   Synchronisers
=========================  ===================================================

2. Pipeline
===========

The stage-k register of a path is loaded at the k-th edge after the edge
that accepted the transfer. An SRAM is accessed at the edge that ends
stage 1, and its read data is used only in stage 2, which registers
everything that later stages need.

=====  ===========================================  ===========================================
Stage  Request path                                 Completion path
=====  ===========================================  ===========================================
0      Input skid buffer                            Input skid buffer
1      Classify; window address; shadow address     Tag to bank and word; free-bit check;
       of a configuration access; window-op         completer bus to bus map address
       injection; configuration spacing
2      Window and shadow read data; compare per     Tag table and bus map read data
       vDSP; SEC-DED check; merged window word
       into the write buffer; registered per vDSP:
       memory hit, prefetchable hit, bus hit,
       mse, egress, remap
3      Pick, remap, broadcast copies, trap and      Restore requester ID and tag, rewrite
       Unsupported Request decision                 completer ID, free the tag, merge
4      Non-posted queue, tag allocation, tag        Output skid buffer
       table write, requester ID and tag swap
5      Output skid buffer
=====  ===========================================  ===========================================

3. Unit interfaces
==================

The signals below pass between the request side (vhe_req_path) and the
completion side and register file. All are on clk.

===================  ==========  ======  =====================================================
Signal               From        Width   Meaning
===================  ==========  ======  =====================================================
tag_avail            tag pool    1       A tag may be taken at this edge
tag_next             tag pool    10      The tag that tag_take takes; never in the bank that
                                         the completion path or the scrubber reads at this edge
tag_take             req path    1       Takes tag_next; the tag table word is written
tag_word             req path    64      Tag table word; alloc_time is filled by the pool
trap_cpl_valid       req path    1       A completion built by the block is waiting
trap_cpl_ready       cpl path    1       It is taken at this edge
trap_cpl_hdr         req path    128     Its header
trap_cpl_vh          req path    6       Its VH
bmap_job_valid       req path    1       One-cycle pulse: rewrite a vDSP's physical range
bmap_job_vh          req path    6       VH of the vDSP
bmap_job_old         req path    17      Old {present, phys_count, phys_base}
bmap_job_new         req path    33      New {present, phys_count, phys_base, subordinate,
                                         secondary}
bmap_busy            busmap      1       A job is in progress; no new job may be sent
bmap_done            busmap      1       One-cycle pulse: the last entry of the job is written
win_op_valid         reg file    1       A register access to a window entry is waiting
win_op_write         reg file    1       Write of WIN_PORT when high, else read
win_op_vh            reg file    6       Selected VH
win_op_vdsp          reg file    4       Selected vDSP, always below N
win_op_port          reg file    24      WIN_PORT write value
win_op_accept        req path    1       One-cycle pulse: the access entered stage 1
win_op_done          req path    1       One-cycle pulse: the access has finished (after its
                                         bus map job, if any)
win_op_port_rd       req path    24      WIN_PORT value, valid with win_op_done
win_op_bus_rd        req path    32      WIN_BUS value, valid with win_op_done
phys_rid             reg file    16      PHYS_RID
bridge_id            reg file    32      BRIDGE_ID
ecc_inject_data      reg file    32      ECC_INJECT_DATA
ecc_inject_check     reg file    7       ECC_INJECT_CTRL[6:0]
ecc_inject_armed     reg file    1       ECC_INJECT_CTRL[8]
ecc_inject_used      req path    1       One-cycle pulse: clears ECC_INJECT_CTRL[8]
ev_drop ... ev_mse   req path    1 each  One-cycle count pulses: drop, ur, mse, ecc_corr,
                                         ecc_uncorr
np_credit            req path    4       Flop output, driven to hcpl_sb[11:8]
req_sweep_done       req path    1       Window and shadow sweeps are finished
init_done            top         1       All sweeps are finished; the inputs may accept
port_rst_n           top         1       Synchronised reset of the ready flops
core_rst_n           top         1       Synchronised reset of the rest
===================  ==========  ======  =====================================================

4. Memories
===========

The memories are the platform's single-port fakeram macros behind wrapper
modules. Their Liberty views are typical only, so every figure that rests
on them is an estimate.

===============  ================  =====  ============================================
Memory           Macro             Count  Word
===============  ================  =====  ============================================
Window table     fakeram7_64x256   N/2    Two window entries of 128 bits per VH
Shadow           fakeram7_2048x39  3      One doubleword and 7 check bits
Tag table        fakeram_256x64    4      One tag (tag[9:8] selects the macro)
Bus map          fakeram7_256x32   1      One physical bus
===============  ================  =====  ============================================

The window entry of vDSP d lies in macro d/2, bits 128*(d mod 2) + 127 to
128*(d mod 2), with the fields below. usp_secondary is held in entry 0 of
macro 0 and is zero in every other entry.

==========  ================  =============
Bits        Field             Written by
==========  ================  =============
11:0        mem_base          host
23:12       mem_limit         host
51:24       pref_base         host
79:52       pref_limit        host
87:80       secondary         host
95:88       subordinate       host
103:96      phys_base         register
111:104     phys_count        register
115:112     egress            register
116         present           register
117         mse               host
119:118     reserved          .
127:120     usp_secondary     host
==========  ================  =============

The tag table word holds [5:0] VH, [21:6] host requester ID, [31:22] host
tag, [34:32] TC, [37:35] Attr and [45:38] allocation time. The bus map word
holds [5:0] VH, [15:8] host bus and [16] valid.

The window write buffer holds two entries. Its write-back takes a slot
that no stage 1 read uses, and the entry written back is chosen from the
entry registers alone, so that the select of the 1,280 write-data
multiplexers at the five window macros starts at a flip-flop. A held
partial write drains the older copy of its word first, and only a valid
entry can hold that copy, whose VH and macro a stage 2 update never
changes. In run 11 the select came through the stage 2 compare, and 126
of the 152 setup misses ended at the window macro pins.

5. Clocks, resets and test
==========================

The block has two clocks and two modes. The register port is the only
logic on reg_clk.

=========  =======  ==========  ==========  ==================================
Clock      Port     func        shift       Uncertainty (hold, setup)
=========  =======  ==========  ==========  ==================================
clk        clk      0.889 ns    10 ns       10 ps, 25 ps
reg_clk    reg_clk  4.0 ns      10 ns       10 ps, 100 ps
=========  =======  ==========  ==========  ==================================

The two clocks are asynchronous. The register port crosses into clk by a
four-phase level handshake. The reg_clk side captures reg_we, reg_addr and
reg_wdata into its own registers and then raises a request level. The
core sees the level through a two-flop synchroniser, loads the held fields
into clk registers, carries out the access, holds the read data in a clk
register and raises an acknowledge level, which returns through a second
synchroniser. Both levels return to zero before the next access. Every
multi-bit crossing is therefore a register load enabled from a
synchroniser's output, and each crossing path is bounded by a maximum
delay of one core period.

Each reset is sampled by three flip-flops in its own domain and acts
synchronously, because the ASAP7 scan flip-flops have no asynchronous
reset. The ready flops of the stream inputs take the reset from the second
stage and everything else from the third, so no input accepts a transfer
on the edge at which its buffer is cleared. In test_mode the synchronisers
are bypassed so that scan controls the resets. In shift mode scan_en and
test_mode are high and the tester holds rst_n and reg_rst_n high, so no
reset path is timed there.

Clock gates are the kit's ICGx1 cell behind vhe_clock_gate, on the
write-buffer entries, the stage-3 and stage-4 registers, the non-posted
queue, the trap's completion queue and the register file. Their test
enable is scan_en. The layout splits them further (section 5.1). Scan is full: every flip-flop except the first stage of
a synchroniser is on one of 16 chains, 15 on clk and one on reg_clk,
stitched by location after global placement, with no chain above 1,000
flip-flops.

5.1 Clock trees
---------------

The clk tree is built in six steps, each by query on the placed database.

1. Every clock gate is split by location until each copy drives at most
   16 registers, and every copy is an ICGx4. The 27 gates of the netlist
   become 320. The copies share their original's enable and scan-enable
   nets, which are then buffered again.
2. The SRAM clock pins are taken off the clock net, and the tree builder
   makes the register tree from BUFx12f buffers, with clock wires
   estimated on M5 and routed on M4 to M7. The gates are balanced as
   plain sinks (``-no_insertion_delay``) and without dummy loads, which
   are CKINVDCx20 cells of 12.9 fF each. Where a branch point falls on a
   macro, the builder leaves its buffer on the spine, away from its
   loads. Every tree buffer whose farthest load lies more than 55 um
   away is therefore moved to the middle of its loads. The two levels of
   buffers that the builder puts below every gate are taken out again,
   so that each gate drives its registers directly.
3. The SRAMs get a trunk of their own from the clock port: a root buffer
   at the north end of the spine, BUFx12f trunk buffers every 60 um down
   the spine, and a tap buffer beside each SRAM clock pin. Each SRAM is
   then brought to 50 ps ahead of the register leaf target by BUFx2
   stages ahead of its tap, each round timed again.
4. A leaf buffer that drives both registers and gates gets a second
   BUFx12f below it for its registers. The registers behind a gate arrive
   one gate delay (about 55 ps) after those beside it, and without the
   split the stages that balance a leaf's registers delay its gates too.
5. Each leaf group, or each clock gate with its registers, that arrives
   early gets BUFx2 delay stages up to the 97th percentile of the leaf
   arrivals, in up to four rounds, so that the registers on port paths
   lie within the port skew limit of the mean arrival.
6. A clock gate is clocked one gate delay ahead of its registers, and the
   ICGx4 needs 66 ps of enable setup at SS. Each gate whose enable misses
   setup gets BUFx2 stages ahead of its clock pin, as far as the slack of
   the paths out of its own registers allows. A gate that clocks a
   register on a port path keeps its place.

With the SRAMs and the gates' subtrees on the builder's macro tree, as in
runs 06 to 11, the builder delayed the whole register tree by 14 buffers
(250 ps) to match them, and 1,935 delay buffers then padded the leaves to
699 ps. Step 2 and the trunk of step 3 remove both (run 13). In run 26
six level-4 buffers stood 62 to 142 um from their farthest leaf buffers,
and one of them gave its registers 55 ps of port skew and 0.33 ns of
clock slew at FF. Moved to their loads in run 27, they left the
register leaves 414 to 474 ps at WC after balancing, against 428 to
511 ps.

The flow times WC and BC only, and the clock-pin slew limit of 60 ps is
judged at TT. The final stage therefore gives every clock gate whose
registers see more than 78 ps of clock slew at WC the SLVT gate of the
same footprint, which needs no routing. In run 27 two gates were
swapped, and the worst of them, whose 9 registers spread over 52 by
29 um, went from 61.0 to 52.5 ps at TT in a timing session on the final
database. The leaf balance of step 5 is timed on placement parasitics,
and once routed the leaves of the far corners that took a delay stage
can arrive 45 ps after the mean. Every delay stage above a register more
than 30 ps after the mean arrival at WC therefore also takes its SLVT
twin. On run 27's database this took 17 stages and moved the latest port
register 25.7 ps earlier at TT.

The 50 ps lead covers the SRAMs' input hold of 50 ps without delay cells
on their inputs and gives the read paths the same extra time. reg_clk has
88 sinks and keeps the tree builder's own tree.

6. Floorplan
============

The core is three times as tall as it is wide, with its long edges against
the port stack (west) and the crossbar (east). The SRAMs line both long
edges in columns and one shadow macro stands in the spine, all with their
pin edges facing a central logic spine, so each macro's bus is short and
the stream pins sit on free edge segments next to the logic that takes
them. Macros use R0 and MY only, so their pins face the spine and their M4
supply pins stay horizontal. From north to south the bands follow the
data flow.

=============  ============================  ===================================  ============================
Band           West column                   Spine                                East column
=============  ============================  ===================================  ============================
Trap           Shadow 0 (MY)                 Shadow 2, trap logic and register    Shadow 1 (R0)
                                             port in the channels beside it
Free           .                             Classifier                           .
Window         Window macros 0, 1 and 2      Compare bank at the pin edges,       Window macros 3 and 4 (R0)
               (MY)                          pick logic, request rewrite
Completion     hreq and hcpl pins            Tag macros in two columns facing a   freq and fcpl pins
                                             channel, bus map, completion path
=============  ============================  ===================================  ============================

With five window macros the west column reaches the trap band, so hreq
enters in the completion band beside hcpl and the request turns north to
the classifier. The header streams cross over the macros on M6 where they
must.

6.1 Sizes
---------

NUM_VDSP was 8 until the first synthesis of the full RTL, and was then set
to the value whose cell count lies nearest 50,000. The counts below come
from that synthesis (run 02 in runs/), one for each accepted value.

========  ==============  ======  ===========
NUM_VDSP  Window macros   Cells   Flip-flops
========  ==============  ======  ===========
6         3               46,206  7,155
8         4               48,360  7,273
10        5               50,100  7,389
========  ==============  ======  ===========

NUM_VDSP is therefore 10, with five window macros and 13 SRAMs in all. The
band heights follow from the macro heights with a 2 um halo on each side.

================  =====  ==================  ==========  ==========================
Macro             Count  Size (um)           Area (um2)  Band height (um)
================  =====  ==================  ==========  ==========================
fakeram7_2048x39  3      20.33 x 166.60      10,160.9    170.6 (trap)
fakeram7_64x256   5      33.25 x 46.80        7,780.5    152.4 (window, three high)
fakeram_256x64    4      16.72 x 42.00        2,809.0     92.0 (completion, two high)
fakeram7_256x32   1      8.36 x 42.00           351.1    .
Total             13     .                   21,101.5    .
================  =====  ==================  ==========  ==========================

The core is sized so that standard cells and macros fill 48% of it. With
about 7,300 um2 of standard cells after placement (7,026 um2 were placed
at NUM_VDSP = 8, and the cell count grows by 3.6% to 10), the core needs
(7,300 + 21,100) / 0.48 = 59,200 um2, which at 1:3 is 141 um by 421 um.
The bands take 171 + 152 + 92 = 415 um of the height, which leaves a free
band of 6 um. The window band keeps 141 - 2 x (33.25 + 4) = 66.5 um of
spine between its columns, and the trap band two channels of 34 um beside
the spine's shadow macro.

The stream pins need 154 pins for each of hreq and hcpl on the west edge
and 308 for freq and fcpl on the east edge, all in the 92 um completion
band. On M4 and M6 together they stand at a pitch of 0.30 um.

6.2 Outline at RTL freeze
-------------------------

The RTL is frozen. The outline follows from the frozen netlist as placed
in run 05, with 7,383.1 um2 of standard cells (scan flip-flops, taps and
placement buffers included) and 21,101.5 um2 of macros. At 48% these need
a core of 59,343 um2, which at 1:3 is 140.6 um by 421.9 um. The trial
core of 141.048 um by 421.2 um, in whole sites and rows, differs from it
by 0.1% of area and is kept.

==============  =====================  ==============
Outline         Size (um)              Area (um2)
==============  =====================  ==============
Core            141.048 x 421.200      59,409
Die             145.368 x 425.520      61,857
==============  =====================  ==============

The die adds a margin of 2.16 um on every side of the core. The standard
cells and macros fill 47.95% of the core (run 05). After the freeze an
RTL change needs a reason from a report, a review finding or a failing
test, and it is listed in the run that follows it.

6.3 Power grid
--------------

The standard-cell rails are on M1 and M2. Straps on M5 and M6 run over the
cells and across the SRAMs' M4 supply pins. The main mesh is on M8
(horizontal) and M9 (vertical). Signals stay on M1 to M7. For the IR
analysis the grid is fed from the bumps of a flip-chip array, each rail on
its own 40 um lattice with VDD and VSS offset by 20 um, and each bump
feeds the M9 straps that cross under its 16 um pad. The M8 and M9 strap
widths are set from the first measured power and drop, against the
static IR limit of 3% per rail.

Cells are RVT first, then LVT, then SLVT only where timing needs them, for
at most 32% SLVT cells.

6.4 Implementation stages
-------------------------

The stages below run from ``make``, each on the database of the stage
before it, and each is run again when its scripts, settings or
constraints change.

==============  ====================================================================
Stage           Work
==============  ====================================================================
synth           OpenROAD-flow-scripts synthesis, with the cell counts
floorplan       Outline, SRAM placement with 2 um halos, pins by interface
pdn             Rails, straps and the M8/M9 mesh
place           Global placement, scan stitching by location, repair and
                legalisation
cts             Clock gate split, clock trees, SRAM lead, leaf balance, setup
                repair in the functional mode and hold repair with scan_en free
route           Tie cells per load, global routing with repair, detailed routing
eco             Slew, setup and hold repair on extracted parasitics of the
                routed database, a buffer halfway along each long net still
                over the slew limit, and only the changed nets routed again,
                in one round aimed 25 ps past zero
final           On the extraction of the eco stage: clock gates and late
                leaf delay stages to SLVT (revision A), and setup repair by
                threshold-voltage swaps of data cells only (both revisions);
                then fillers, final database, DEF, netlist and extracted
                timing
gds             GDS through KLayout
revb            Revision B's logic on the final database, repaired and routed
                by the eco stage, the launching registers of paths that miss
                10 ps to SLVT where their hold paths keep 20 ps, then the
                final stage, with its GDS and cell count
handoff         For each revision: GDS, LEF abstract, netlist, SPEF, SDC of
                each mode, Liberty of each corner (one session per corner),
                and doc/pin_order.csv
==============  ====================================================================

A stage is run again when the content of its scripts, settings or
constraints changes, or when its recipe changes as make expands it with
its variables (tests/cases/stamp_setting_change.sh).

Bus-aware global routing, which keeps each wide bus on one route, was
judged for the SRAM read buses and not used. Global routing had no
overflow in any run (runs 07 to 22), and the setup misses at the window
macros in run 11 ended at their write-data pins, not on the read buses
(section 4), so no report pointed to the bus routes.

7. Timing budgets
=================

The SRAM read paths have the most logic after a macro. A macro's
clock-to-output is about 240 ps with the 10% derate of its typical-only
view, which leaves about 600 ps of the 864 ps (889 ps less 25 ps of
uncertainty) for the window compare, the SEC-DED syndrome and the
register setup. Stream inputs reach their skid register within
889 - 355 = 534 ps on the host side and 889 - 445 = 444 ps on the fabric
side, and stream outputs leave a flip-flop directly, so no logic stands
between a stream pin and its register. Register port inputs have
4,000 - 1,800 = 2,200 ps.

8. Revision B
=============

Revision B routes a memory request that hits two windows of its VH, or
whose lowest hitting vDSP has mse clear, to the Unsupported Request path.
It is an ECO on the frozen routed database of revision A, in the pick logic
of stage 3. Revision A therefore registers the memory hit, prefetchable
hit and mse of every vDSP separately in stage 2 and uses them in stage 3
(the pick and MSE_COUNT), and it already routes unrouted memory requests
to the Unsupported Request path, so the ECO only adds the window count and
the mse test in front of that decision.

The change is kept as a patch of the RTL until the ECO is made. It adds
the window count and the mse test to the pick of stage 3, with no
flip-flop and no port, and sets the ID register's revision field to
0x0B. The testbench and the model take the revision as a run option
(+revision=A by default, or +revision=B). Run mem_routing sends reads,
writes and address-routed messages to one VH whose vDSP windows overlap
in each way of the outcome table in the interface specification (section
3.4), and holds every outcome and counter to that table. ``make
revb-bench`` patches a copy of the RTL and runs mem_routing, the workload
and ten of the other runs with +revision=B. reset_reg, which no routing
rule reaches, is left out to stay within twelve runs.

``make revb-gds`` makes the ECO on revision A's final database in three
stages: the logic change up to global routing (``revb-eco``), repair and
detailed routing of the changed nets (``revb-route``), and fill, GDS and
the cell count (``revb-gds``). Revision B's RTL is synthesised with
revision A's settings, and the endpoints whose logic differs are found by
simulating both netlists under random patterns. An endpoint is a register
or latch data pin, a clock-gate enable, an SRAM input or an output port.

The patch states the refusal as an override at the stage 3 hand-off
rather than as a mask on the candidates, because the forward decision is
the latest signal of the stage and feeds the clock-gate enables of all
three entries with about 20 ps to spare in revision A. The refusal and
its two companions (the UR push and the leave permit of a refused
request) are kept as named nets in revision B's netlist. The ECO copies
their gates from that netlist, reading the pick registers through a
buffer beside each register, and then puts one gate on each of revision
A's nets that carries a signal the refusal changes.

==============  ==========================  ============================
Signal          Revision B's value          Gate
==============  ==========================  ============================
Handoff         fwd_valid and not refused   AND2, or OR2 on the inverse
Queue push      push or UR push             OR2, or AND2 on the inverse
UR event        as the queue push           OR2, or AND2 on the inverse
Drop event      drop or refused posted      OR2, or AND2 on the inverse
Leave, free     (x or refused) and permit   OA21, or AO21 on the inverse
==============  ==========================  ============================

These nets are found by their simulated values in the database, in
either polarity and in every copy that revision A's repair made. Each
gate takes the old driver's place and the net keeps its sinks and
buffers. The gates that compute the leave signal keep their old inputs,
since the leave gate overrides their result anyway. The endpoints that
still differ (the ID register and a few event and valid registers) get
copies of revision B's gates, reusing database nets of identical gate
structure. Old gates that no endpoint uses any more are removed, then the
new cells are sized on placement parasitics with every other cell held.
Repair buffers that this step puts between revision A's logic and a
hand-off gate are removed again, because placement parasitics hide their
delay there. Only the new cells are legalised, and the changed nets are
routed globally in incremental mode. Detailed routing is that of the
repair on the routed database, which repairs slew, setup and hold on the
extracted parasitics, in one round.

The patched netlist is proved equivalent to revision B's netlist by ABC,
on a miter of the two with the registers, clock gates and SRAMs cut, and
an undecided proof fails. The ECO may add, move or resize at most 400
cells in all, and no macro, pin, power-grid shape or clock-tree cell may
change. The cell count writes the names of the removed and displaced
cells for the frozen placement of the sign-off configuration.

A variant that makes revision B with metal and via layers only, on spare
cells placed in revision A, was built in runs 22 to 25. Its best attempt
met timing but rerouted 523 nets against a bound of 201, because the
router checks held wiring with the rules of special wiring only
(runs/run25_tie_bound.rst). Its spare stage, change and route scripts are
kept in eco/metal_only/, outside the build, and run at commit d9e8e87.

9. Verification
===============

The testbench (tb/) and its reference model (model/vhe_ref_model.sv) were
written from the interface specification alone. Every transfer on freq
and hcpl is checked against the model, with the ordering rules of the
specification, and port checks hold the stream and reset rules in every
cycle. The twelve runs are listed below.

===============  ===================================================================
Run              Covers
===============  ===================================================================
workload         Sustained traffic of every class; prints the five FIGURE lines and
                 gives the activity for power
reset_core       rst_n alone in mid-traffic, a register write racing it, the quiet
                 time, and an access in the first cycle after the sweep
reset_reg        reg_rst_n alone during register accesses with core traffic running
backpressure     freq_ready and hcpl_ready held low for 600 cycles, then released;
                 a bus-number write held behind a full trap completion queue and
                 let in at every cycle of its bus-map rewrite; then, with
                 CPL_TIMEOUT at 1, reads under a 2,800-cycle freq stall and under a
                 2,800-cycle hcpl stall with the fabric's completions held at
                 fcpl, where no tag may be reissued while its request or
                 completion is held, unanswered reads that expire only after
                 the counted cycles, and completions all taken into the block
                 that wait 6,000 cycles behind a low hcpl_ready and must still
                 leave (also alone as +test=stall_timeout, the last case as
                 +test=hcpl_hold)
ecc              Single and double shadow errors, partial writes over them, repair
errors           Free-tag completions, every unrouted case, timeout, MSE_COUNT;
                 then IO Write, AtomicOps and Deferrable Memory Write, each
                 answered with Unsupported Request, and their neighbouring codes
                 (also alone as +test=np_with_data)
ordering         Tags exhausted, posted requests passing, np_credit
windows          Window-changing writes, host and register writes to one entry, bus
                 renumbering with completions, phys_count limit, broadcasts
random           Every class mixed under random back-pressure
races            Bus-map rewrites with completions streaming, completions racing the
                 timeout and the scrubber; then the two scrub cases below (also
                 alone as +test=scrub, outside the twelve runs); then five timed
                 rewrites with a completion offered on fcpl in every cycle (also
                 alone as +test=rewrite_rate)
fields           Every window field bit on every vDSP, window register accesses
                 under back-to-back traffic
registers        Every register read back, counters saturating and clearing, six
                 resets with register accesses in flight
===============  ===================================================================

The testbench reaches every line and branch of the RTL (1,002 lines and
453 branches in make test) but the five points below, which are excluded
in the sign-off configuration with these reasons.

======================================  ==============================================
Uncovered point                         Reason
======================================  ==============================================
Reset bypass in vhe_reset_sync (two     Selected only by test_mode, which the bench
lines)                                  holds low. The scan flush of the final
                                        netlist runs with test_mode high.
Bus-map sequencer found busy when a     A job reaches that check two cycles after it
job checks (one branch)                 started with the sequencer idle, and nothing
                                        else starts the sequencer.
Window update of slot 0 of an upstream  The classifier marks window updates of an
bridge, and of slots 1 and 7 (two       upstream bridge only at DW6 and of a
branches)                               downstream bridge at every slot but 1 and 7.
======================================  ==============================================

Run reset_reg cuts register accesses to the window table and the bus map
with reg_rst_n at 20 points each. Run windows sends back-to-back
bus-number writes, also while the register port rewrites the same ranges,
and writes DW1, DW3 and DW15 of the bridges. Neither reached the excluded
points, as their reasons lead one to expect.

The races run closes with two scrub cases and a rewrite-rate case. They
are part of that run and not runs of their own because the sign-off
command takes at most twelve runs: its design check fails a thirteenth
entry in design.json, whose list tb/runs.txt repeats.

* Full bank. With CPL_TIMEOUT at 3, reads take every tag, the tags of
  bank 2 (tag[9:8] = 2) are freed and taken again within one tick, and
  the other 768 are freed before they can expire. From just before the
  tick at which the bank's 256 tags expire, completions of that bank
  arrive in every cycle, three in four for tag 767, the last that a pass
  in tag order reaches. Section 5.1 of the interface frees every tag
  within 512 cycles of the tick at which its age exceeds CPL_TIMEOUT, so
  a completion accepted later than that must be dropped.
* Latency. Bank 2 keeps 64 tags and frees 192, the other banks stay full
  and CPL_TIMEOUT is 200, so that nothing expires. At each of 48 ticks a
  burst of 96 reads takes bank 2's free tags while its pass runs; one
  completion of bank 2 arrives a few cycles after the tick, before the
  pass can fall behind, and one of another bank 34 to 57 cycles after
  it. hcpl_ready is high and nothing else competes for hcpl, so section
  9 of the interface bounds the latency of every completion at five
  cycles.

The sign-off command's mutant draw left four survivors at commit 3ea4f05
(signoff run --only mutants: 28 of 30 over all modules, 18 of 20 in
control logic). At commit 9ac8541, which adds the scrub cases, the same
command catches 29 of 30 and 19 of 20. Each kill below was also checked
by hand: the races run (seed 10) of commit 9ac8541 passes on rtl/ and
fails on a copy of rtl/ outside the repository with the one line changed.

* Survivor 7 (vhe_cpl_path.sv line 82, the stage-0 term of scrub_hold
  stuck at 0) is caught by the full-bank case. The hold then looks at
  stage 1 alone, so while the bank is urgent a completion still enters
  stage 1 every other cycle and the pass reads its bank only in the
  cycles between. The last tag of the bank is then freed 545 clk cycles
  after its expiry tick (414 in the RTL), and the races run fails with 6
  to 9 completions of the bank delivered after the 512-cycle bound, which
  the case counts in clk cycles, and CPL_DROP_COUNT short by as many
  (seed 10 and seeds 31 to 36). The other race cases count that bound in
  the timer's cycles, which is looser while fcpl or hcpl stalls after
  the tick.
* Survivor 90 (the same line, stage1_valid inverted in the stage-1 term)
  is caught by the latency case. An empty stage 1 whose last completion
  was of an urgent bank then holds the next completion of any bank until
  that bank is no longer urgent. The races run fails with completions
  offered six to nine cycles after they were taken.
* Survivor 9 (vhe_reg_file.sv line 138, start stuck at 0 in the clear of
  held_valid) stays: it is equivalent at the ports. held_valid is read
  only in ACCESS_IDLE, by held_load and start. The mutant keeps it set
  from the start of an access until request_seen falls, where the RTL
  clears it at the start. ACCESS_ACK returns to idle on a low
  request_seen, at which edge the mutant clears held_valid too, or on a
  low reg_side_up; the window and bus-map states return on done, with
  abandoned_q or a low reg_side_up. rst_n clears held_valid, the state and
  both synchronisers in either design, so a core reset with the request
  level high is followed by the same sweep and the same access. That
  leaves a return to idle while reg_side_up is low and request_seen still
  high, which only reg_rst_n causes. reg_core_rst_n resets access_req at
  the next reg_clk edge and stays low for at least one reg_clk period
  (4 ns, more than four clk cycles), so request_seen falls no later than
  reg_side_up rises again. In between, start waits for reg_side_up in
  both designs, and the RTL sets held_valid again one cycle after the
  return (held_load) from access fields that cannot change while
  access_req is high. Both therefore start the same accesses at the same
  edges. A scratch bench outside the repository cut 300 register accesses
  with rst_n, reg_rst_n or both at random points, each reset held for at
  least four edges of its clock (section 7 of the interface); the RTL and
  the mutant gave the same reg_clk trace of the register port under four
  seeds. The earlier reading, that the mutant matters after rst_n alone
  with the request level high, does not hold: that reset clears the
  register in both designs.
* Survivor 92 (vhe_reg_file.sv line 364, core_rst_n stuck at 0 in
  ~core_rst_n of counter 3's clock-gate enable, TIMEOUT_COUNT) stays: it
  is equivalent. The term becomes 1, so the enable is high in every cycle
  and not only in reset, with a clear or with a non-zero step. In reset
  the RTL's enable is already high, so the synchronous reset lands the
  same way. Every edge that the mutant adds falls in a cycle with
  core_rst_n high, no clear and a step of 0, where the counter's next
  value is count_q + 0 with no carry, its own value. The counter, its
  read value and every port stay the same; only the clock activity of its
  16 flip-flops rises.

A later draw on the same command left survivor 27 (vhe_req_path.sv line
620, bmap_done stuck at 0 in the JOB_WAIT term of job_wait), with 28 of
30 and 19 of 20 caught. job_wait is read only when a completion enters
the trap queue, where it sets the entry's wait flag, and bmap_done clears
every wait flag. A write that starts a bus-map job enters the queue after
JOB_CHECK only when a full queue has held it in the pick stage. If it
enters at the edge of bmap_done, the mutant sets its flag at the same
edge as the clear, and the write's own flag wins. The flag then stays set
until a later rewrite ends, so the write's completion, which interface
sections 3.3 and 4.3 owe once its rewrite is done, is held for as long as
no other rewrite comes. The completions behind it wait, and once the
queue is full the request path stops.

The held-write case at the end of the backpressure run catches it. Reads
to bridge 1 of VH 0, then a DW6 write that moves its bus numbers, are
sent with hcpl_ready low. Four reads fill the completion output and the
queue, so the write waits in the pick stage while its rewrite runs, and
hcpl_ready rises 0 to 39 cycles after the write was taken. The case
counts the reads from two to five so that a change in buffer depth still
meets the edge. On a copy of rtl/ with the one line changed, the run
fails at four reads and a hold of 20 cycles with the write's completion
missing 2,000 cycles later, and hreq stalls after it. With the case in,
signoff run --only mutants catches 29 of 30 and 19 of 20.

Revision B's draw in run 26 left one more survivor, mutant 1
(vhe_tag_pool.sv, bit 1 of group 13's group_last_q in bank 3 inverted),
with 28 of 30 caught. group_last_q holds the highest free offset of each
group of 16 tags, and a bank offers it when its lowest free tag is the
one already on offer. With bit 1 of the offset inverted, the bank offers
another offset of the same group (13 for 15, 14 for 12), which can be a
tag in use, and nothing later checks it. The tag_fragments case at the end of the
ordering run takes every tag, completes a random half of the reads in
every bank and then in each bank alone, and refills each set with reads
sent back to back. A bank that gives a tag every cycle hands out its
lowest and highest free tags in turn, so the top of each group in the
upper half of the bank is offered. On a copy of rtl/ with the bit
inverted, the run fails with freq carrying tag 989 while it is in use,
under 30 of 30 seeds. The case does not reach the stored offsets of
groups 0 to 7, whose tops lie below where the low and high ends meet.

A one-line fault in the bus-map sequencer passed every run: in
vhe_busmap_seq.sv line 91, the clear of the wait count with
``sweep_want && job_want`` in place of ``sweep_want || job_want``. The
wait count holds the completion input for one cycle after four cycles in
which a completion took the bus-map port from the sequencer. With the
fault, a rewrite that competes with completions alone never gets that
cycle, so it stops for as long as the fabric offers a completion in every
cycle. The other difference of the fault, the initialisation sweep
competing with a completion, cannot be seen at the ports, because fcpl
accepts nothing until the sweep has ended (interface section 7).

The rewrite-rate case at the end of the races run times five rewrites of
56 entries each while a completion is offered on fcpl in every cycle and
hcpl_ready is high. A DW6 write is timed from the edge that takes it on
hreq to its completion on hcpl, and a WIN_PORT write from reg_req to
reg_ack. The bound is that of interface section 9, 3.5 cycles for each
entry written or cleared and one for each entry stepped over, plus a
fixed part. For a host write the fixed part is 15 cycles (request
latency six, window write-back slot eight, and one for the turn at hcpl),
and for a register write 83 cycles (13 reg_clk cycles and 24 for a
window slot). From the first fcpl stall of the rewrite to the last, the
case also requires a completion taken in five of every seven cycles, less
four, so that a rewrite that starves the completions fails too. The stream goes on to
three times the bound, so a rewrite that waits for a pause in it is
seen. The measured times of the five rewrites are listed below.

=====================================  =====  ============  ==============
Rewrite                                Bound  RTL (cycles)  Fault (cycles)
=====================================  =====  ============  ==============
DW6 write (two), 56 stepped over       267    261           918
WIN_PORT write (two), 28 stepped over  307    249 to 250    1,019 to 1,020
WIN_PORT write, none stepped over      279    222           907
=====================================  =====  ============  ==============

The table gives the races run (seed 10) and +test=rewrite_rate on the
commit that adds the case, and the same runs on a copy of rtl/ outside
the repository with the one line changed, where all five rewrites fail.
A second copy that holds the completion input in every cycle in which a
rewrite wants the port stays inside the time bound and fails the
completion count in all five rewrites.

The specification is silent on one point that these cases meet. The
completion path holds the completions of a bank whose scrub pass is
behind (scrub_hold) at its input, and interface section 9 gives five
cycles with nothing else competing for hcpl, without naming the scrubber.
In the bank race of the races run (seed 10, commit 9ac8541) a
completion waits at the input for up to eight cycles, as a probe outside
the repository counted, so it is offered 13 or more cycles after it was
taken. The latency case therefore sends the completions of the bank under
test only before its pass can fall behind; the five-cycle bound it checks
is the specification's.

The Murphi models (doc/models.rst) check the tag, window and bus-map
protocols at their smallest colliding sizes.

Three checks of the project's own run on the final netlist in ``make
signoff``, because the sign-off command does not make them. A four-state
Icarus simulation from power-up holds every control output known once
the reset has passed its synchroniser. A pseudo-random pattern is
flushed through each of the 16 scan chains in shift mode. The final
report is held to the SLVT share of at most 32% of cells and must carry
the clock insertion and spread figures. Each of the three is shown to
fail on a bad input in ``tests/cases/``.
