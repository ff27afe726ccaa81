.. ===========================================================================
.. plan.rst : implementation plan and specification of Ravenna-VHE
.. ===========================================================================

==========================
Ravenna-VHE implementation
==========================

Ravenna-VHE is the virtual hierarchy emulator of a shared-I/O PCIe switch.
It serves up to 64 virtual hierarchies from the switch's host ports and is
implemented flat in ASAP7 as one level, ``ravenna_vhe``, with 12 SRAMs and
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
