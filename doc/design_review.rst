.. ===========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ===========================================================================

==========================
Ravenna-VHE design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each worked concrete cases through it and
reported only faults that a failing case shows. A second review of the
plan added cases R1 to R6. The table below gives each finding, its
severity, the fix now in the specification, and the test or run that
covers it.

1. Findings
===========

The findings of both reviews are listed below, each with the testbench
run, model or implementation run that covers it.

====  =============================================  ========  ==================================================  ============================================
No.   Failing case                                   Severity  Fix                                                 Cover
====  =============================================  ========  ==================================================  ============================================
1     Request A's pick reads window data of request  high      Stage 2 registers per vDSP the hits, mse, egress    Every run: the SRAM models scramble read
      B, issued one edge later, because the SRAM               and remap; the completion path registers the tag    data outside the access cycle
      output has moved on                                      and bus-map words. Nothing after stage 2 reads an
                                                               SRAM pin.
2     A host renumbers a vDSP's buses; the bus map   high      The bus-map sequencer rewrites the vDSP's physical  Testbench windows and races; model vhe_msg
      keeps the old host bus, so completions carry             range; the write completes after the last entry.
      a wrong completer ID
3     Trap and register port both read-modify-write  medium    One window read-modify-write point (stage 2) for    Testbench windows and fields
      one window word; the later write restores the            both sources, with forwarding from the write
      other's old field                                        buffer.
4     Posted write queued behind a non-posted read   high      Non-posted queue of eight at the tag stage; posted  Testbench ordering; model vhe_msg
      that waits for a tag, while the host                     requests pass it.
      withholds completions: deadlock
5     A broadcast message hits no window and is      medium    The classifier marks broadcasts; stage 3 issues     Testbench windows
      dropped, or leaves once                                  one copy per present vDSP.
6     A memory request right behind a window-        high      The write merges its word in its own stage-2 slot   Testbench windows; workload figure
      changing write waits until the write lands,              into a write buffer that later requests of the VH   req_latency_cycles 6; model vhe_pipe
      missing the 6-cycle latency                              use in their compare.
7     A byte write to the subordinate bus number     high      Every write with byte enables other than 1111 is a  Testbench ecc
      must write 39 bits without the other bytes               read-modify-write of the shadow word.
8     Lost completions leak tags until the pool is   high      Allocation time in every tag word; a scrubber       Testbench errors and races
      empty                                                    frees tags older than CPL_TIMEOUT.
9     After rst_n a reissued tag meets a completion  high      Completions of free tags are dropped; no tag is     Testbench reset_core; model vhe_msg
      of a request sent before the reset                       issued for one timeout after the sweep.
10    A one-sided reset breaks a toggle handshake    medium    Four-phase level handshake; each side sees the      Testbench reset_reg and reset_core
      and replays the last register write                      other's reset through a synchroniser.
11    An input accepts a transfer on the edge that   medium    Ready flops take the synchronised reset one cycle   Port checks in every run; testbench
      clears its skid register                                 ahead of the data path.                             reset_core
12    Five window macros do not fit the floorplan    high      Macros line both long edges with pins facing a      Run 04 (placement at NUM_VDSP = 10);
      as first drawn                                           central spine; height budget for N = 6, 8, 10.      floorplan check
13    The planned bump feed misses the 3% static IR  high      Each rail has its own 40 um bump lattice, fed as    Open: no IR analysis run yet
      limit                                                    the M9 straps under each pad.
R1    VH 0's host writes subordinate 0xFF while      high      phys_count per vDSP, written only by the register   Testbench windows
      scanning; the sequencer rewrites physical                port, limits both the bus remap and the bus-map
      buses owned by VH 1                                      rewrite; Type 1 accesses beyond it are Unsupported
                                                               Requests.
R2    Two non-posted requests find no tag; the       high      The hold slot became a non-posted queue of eight,   Testbench ordering; np_credit checked every
      second blocks every posted request behind it             with its free places given to the host as           cycle
                                                               np_credit on hcpl_sb, valid in every cycle.
R3    Nothing in revision A reads the per-vDSP mse   high      Revision A counts forwards to a vDSP whose mse is   Testbench errors (MSE_COUNT); revision B
      registers, so synthesis removes them before              clear (MSE_COUNT), so the registers have a use.     register check after synthesis
      the revision B ECO needs them
R4    Sustained memory traffic leaves the window     medium    A register access waits at most eight cycles for a  Testbench fields
      macros no free slot, so a register write is              window slot, then the request input is held for
      never acknowledged                                       one cycle, or two for a WIN_PORT write.
R5    Both windows of one vDSP hit; revision B must  high      Stage 2 registers the memory and prefetchable hits  Testbench windows (revision A routing only;
      answer Unsupported Request but sees one hit              of every vDSP separately; revision B counts         the separate hits are not visible at the
                                                               windows.                                            ports); revision B register check
R6    A partial write over a word with a double-bit  high      A partial write over an uncorrectable word stores   Testbench ecc
      error stores the wrong byte with valid check             nothing, changes no window and completes with CA;
      bits                                                     a full write repairs the word.
====  =============================================  ========  ==================================================  ============================================

2. Release 1.1 review
=====================

The job that puts spare cells into revision A and remakes revision B as a
metal-only change was reviewed against release 1.0 as landed, together
with findings on release 1.0 itself (F1 to F6). The table below lists
each with its cover. The metal-only revision B missed in five attempts,
so the fallback of M3 applies from run 26 on, and the fixes of M1, M2,
M4 and M5 hold for the stages kept in eco/metal_only/ only.

====  =============================================  ========  ==================================================  ============================================
No.   Failing case                                   Severity  Fix                                                 Cover
====  =============================================  ========  ==================================================  ============================================
M1    Fill removed and placed again, or neighbour    high      Sign-off keeps base_layers and clock_tree with no   Runs 23 to 25: revision B sign-off (frozen
      wires and clock trunks moved by the router,              exception; the change never removes fill; a goal    passes; the goal fails at 444 of 433, 208 of
      pass a placement and clock-tree comparison               bounds nets_rerouted by the nets it touched;        162 and 523 of 201, passes at 202 of 203 in
                                                               untouched nets are held in the ECO route;           run 25 attempt 4); scripts/clock_compare.sh
                                                               register clock arrivals of both revisions are       (fails, 12.83 ps in run 23, 2.55 ps in run
                                                               compared                                            24, 3.44 ps in run 25), which fails on
                                                                                                                   tests/cases/clock_compare_resized.sh
M2    The refusal misses timing on spares of a       high      Spare masters and places follow the known change:   Runs 22 to 25: spare report and revision B
      plain sprinkle                                           hand-off masters at each hand-off driver, a         timing (attempts 1 to 4 miss, at -67.2 ps in
                                                               buffer beside each pick register, a dense SLVT      run 24 and -5.9 ps in run 25; attempt 5 of
                                                               group in the pick logic, a group of 3- and          run 25 meets setup at +3.0 ps and hold at
                                                               4-input masters at the hit registers                +5.9 ps)
M3    The fallback revision B also misses and needs  medium    After three well-founded attempts that miss,        Runs 22 to 25 (attempts 1 to 5 miss); run
      base layers of its own                                   release 1.0 stays the released pair                 26 makes revision B by adding cells again
M4    A spare flop connected later breaks the        medium    Every spare flop is clocked from the core clock     Run 22: clock tree, clock-pin slew,
      clock-pin slew and frozen tree, and its scan             and stitched into a chain now, and left free at     shift-mode hold and scan flush of the final
      link has no hold cell                                    the tree step                                       netlist with scan_chains_spare.txt
M5    A used spare's input on no net passes          medium    The sign-off's structure check fails on it (run     Run 22, structure trial on a placed database
                                                               22), so the cell count adds no check of its own     with one spare input cut
F1    A changed recipe setting does not rerun its    medium    Each stage's stamp includes its recipe as make      tests/cases/stamp_setting_change.sh (fails
      stage                                                    expands it                                          with the old stamp script)
F2    eco.tcl's comment on revision B's setup        low       Comment corrected                                   Reading of flow/scripts/eco.tcl
      repair describes run 14
F3    runs/signoff.csv and the README carry figures  medium    The release figures, mutants and ECO counts are     Release sign-off record (runs/)
      from runs other than the release sign-off                taken from the release sign-off itself
F4    The antenna check is not applicable in every   low       The README lists each check reported as not         README
      sign-off and the README does not say so                  applicable, with its reason
F5    Setup and clock-pin slew margins are small     medium    Reported before and after the spare stage and       Run 22 and run 25 records
                                                               after the metal-only change
F6    Bus-aware global routing for the SRAM read     low       Judged and not used, with the reason                doc/plan.rst section 6.4
      buses is not judged
====  =============================================  ========  ==================================================  ============================================
