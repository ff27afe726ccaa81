.. ===========================================================================
.. models.rst : protocol models of Ravenna-VHE and their results
.. ===========================================================================

============================
Ravenna-VHE protocol models
============================

Two Murphi models check the protocols of Ravenna-VHE. The message model
(``model/vhe_msg.m``) treats each step of a request or a completion as one
atomic event. The pipeline model (``model/vhe_pipe.m``) steps the request
and completion paths one clock edge at a time. Both are written from the
Ravenna-VHE interface (sections 3 to 9) and the Ravenna-VHE implementation
(section 2), not from the RTL. Rumur explores every reachable state of each
model. The sizes are the smallest at which requests still collide, and
every field that is not in use is cleared to undefined so that states that
differ only in dead data are merged.

1. Message model
================

1.1 Contents
------------

The host of each VH sends memory reads, posted memory writes, writes of its
vDSP's memory window and writes of its vDSP's bus numbers. Management makes
a vDSP present by a register port write. The block routes each request at
the window stage, queues non-posted requests at the tag stage, takes tags
from the pool and returns completions through the merge. A scrubber frees
tags that have timed out, and rst_n may strike once at any point. The
agents and their state are listed below.

==================  ============================================  ==========================================
Agent               Events                                        State
==================  ============================================  ==========================================
Host                Sends a read, a posted write, a window        One read slot per VH with an epoch bit,
                    write or a bus-number write. Takes a          the window it has written, an outstanding
                    completion.                                   configuration write
Management          Register write of WIN_PORT.present            Access in progress, present done
Window stage        Classifies, routes by the window, applies     hreq queue, window per VH
                    configuration writes, starts bus map jobs
Tag stage           Forwards a read with a tag, or hands the      Non-posted queue, tag table, quiet count
                    request to the trap or the UR path
Trap and merge      Built completions join hcpl. A bus-number     Trap queue, hcpl queue
                    write completes after its last entry.
Bus map sequencer   Writes one entry per step                     Bus map, job
Fabric              Returns a partial or a last completion from   Requests held with their tag and age
                    either bus of the vDSP's range, or loses a
                    request older than FABRIC_LIFE ticks
Time                Tick, scrubber free, rst_n                    Tag and fabric ages, resets left
==================  ============================================  ==========================================

A completion from the fabric is accepted, looked up in the tag table,
rewritten through the bus map and placed in hcpl in one event. The
in-flight cases of the completion path are left to the pipeline model.

1.2 Sizes
---------

The constants below set the size of the message model.

==============  =====  ==================================================
Constant        Value  Meaning
==============  =====  ==================================================
NUM_VH          2      VHs, one vDSP each
NUM_TAGS        2      Physical tags
HOST_SLOTS      1      Reads outstanding per VH
HREQ_DEPTH      1      Requests between hreq and the window stage
NP_DEPTH        1      Non-posted queue, so np_credit is 0 or 1
TRAP_DEPTH      1      Built completions waiting for the merge
HCPL_DEPTH      1      Completions waiting for the host
FABRIC_DEPTH    2      Reads held by the fabric
CPL_TIMEOUT     1      Completion timeout in ticks
FABRIC_LIFE     1      Ticks after which the fabric loses a request
QUIET_TICKS     2      Ticks after rst_n before the first tag is issued
RESETS          1      rst_n events
==============  =====  ==================================================

Each vDSP owns two physical buses (VH v owns buses 2v and 2v+1), and the
host numbers them from a secondary bus of 1 or 2.

1.3 Left out
------------

The message model does not contain revision B, the prefetchable window,
mse, messages, Type 0 accesses, the shadow memory and its ECC, register
reads and reg_rst_n. The physical range of a vDSP is fixed, so a bus map
job never has to clear entries outside the new range. Every bus-number
write starts a job, also one that writes the current value again. Posted
requests leave at the window stage, so their order and the order of
non-posted requests among themselves hold by construction of the queues.
The host always obeys np_credit. VH 0 alone sends posted writes, closes its
window and renumbers its buses, and VH 1 opens its window once and then
only reads.

2. Pipeline model
=================

2.1 Contents
------------

One rule, the clock edge, updates every register from the values before
the edge. Its parameters are the host's offer (no request, a read, a
posted write, a window write or a bus-number write), the fabric's offer (no
completion, or a partial or last completion from a chosen bus) and whether
a timeout tick falls on the edge. The stages are modelled as below.

=====  ==============================================  ===========================================
Stage  Request path                                    Completion path
=====  ==============================================  ===========================================
1      hreq lands here. Configuration spacing. The     fcpl lands here. Free-bit check.
       window macro is read at the edge ending the
       stage.
2      Route from the read data, the write buffer or   Tag table and bus map read data
       the bypass. A window write loads the write
       buffer at the edge ending the stage.
3      Folded into the exit of stage 2. Posted         Restore and merge. The tag is freed when
       requests leave here, forwarded or dropped.      the last completion leaves.
4      Non-posted queue, tag allocation, tag table     None
       write, output to the fabric
=====  ==============================================  ===========================================

The pipeline reads shared state at one edge and writes it at a later one.
The table below gives each read and each write.

==============  =================================================  ===================================================
State           Read                                               Written
==============  =================================================  ===================================================
Window entry    Edge ending request stage 1                        Into the write buffer at the edge ending stage 2,
                                                                   into the macro at the first edge with no window read
Free bitmap     Completion stage 1, scrubber read                  Set at stage 4. Cleared by a last completion at
                                                                   stage 3, or by the scrubber one edge after its read.
Tag table       Edge ending completion stage 1, scrubber read      Stage 4
Bus map         Edge ending completion stage 1                     Sequencer, one entry per edge without a completion
                                                                   read
np_credit       Host, from the state before the edge               Every edge
==============  =================================================  ===================================================

The model contains only the stalls, bypasses and drops that follow from
the two documents. They are listed below.

=======  ===================================================================  ==================================
Kind     Rule                                                                 Source
=======  ===================================================================  ==================================
Stall    A configuration access leaves stage 1 four cycles after the          Interface, section 8
         previous one.
Stall    A non-posted request waits at stage 2 while the queue is full.       Interface, section 5.3
         Posted requests do not wait.
Stall    A bus-number write waits at stage 2 while a bus map job is busy.     Implementation, section 3
Stall    The queue head waits for a tag and for room in the fabric.           Interface, section 5.3
Tag      tag_next avoids the bank that the completion path or the scrubber    Implementation, section 3
         reads at the same edge.
Bypass   The write buffer feeds a stage 1 read of the same VH.                Interface, section 4.2
Bypass   A window write leaving stage 2 feeds the read of the same VH at      Interface, section 4.2
         the same edge.
Drop     A completion whose tag was free at stage 1, or was freed at any      Interface, section 5.2
         edge before the completion leaves stage 3, is dropped.
=======  ===================================================================  ==================================

2.2 Sizes
---------

The constants below set the size of the pipeline model.

==============  =====  ==================================================
Constant        Value  Meaning
==============  =====  ==================================================
NUM_VH          2      VHs, one vDSP each
NUM_TAGS        2      Physical tags, one in each of two banks
NP_DEPTH        1      Non-posted queue
FABRIC_DEPTH    1      Reads held by the fabric
CPL_TIMEOUT     1      Completion timeout in ticks
FABRIC_LIFE     1      Ticks after which the fabric loses a request
CFG_SPACING     4      Cycles between configuration accesses
==============  =====  ==================================================

Each host has one read outstanding. VH 0 owns physical buses 0 and 1, and
completions of VH 1 come from a bus outside the bus map.

2.3 Left out
------------

The skid buffers of stage 0 and of both outputs are left out, and the host
and the fabric are always ready. Stage 3 of the request path holds no state
that a property reads and is folded into the exit of stage 2. The model
does not contain the shadow memory, SEC-DED, register port window
operations, reset, the trap's service time, messages and broadcast copies.
The scrubber is taken to find an expired tag at its first read instead of
stepping a pointer, and a tick may fall on any edge. Both widen the
behaviour that is checked. The fabric holds one read at a time, because
with two the state count did not settle within five minutes (over
13,000,000 states with 586,000 still queued).

3. Decisions
============

The documents leave the points below open. Each model takes the choice in
the table.

=================================================  ============================================================
Decision                                           Reason
=================================================  ============================================================
The fabric returns a completion within             The interface states this bound (section 8). The models have
CPL_TIMEOUT ticks of its request or never.         no port stalls, so their ticks are the timer's.
The host gives a read up when the block frees      The host's own completion timeout is not specified. This is
its tag by the timeout, and it discards a          the weakest host with which ownership can still be checked.
completion of a read it has given up.
The host reuses the tag of a read it has given     The two completions cannot be told apart at the host port.
up only when the block holds no completion of it.
The host obeys np_credit and configures a vDSP     A host that sends more is expected to stall hreq (section
only after management has made it present.         5.3), which is not an error.
The completer ID may follow every mapping that     Section 8 allows the old or the new entry while the write is
was live from fcpl acceptance to the bus map       in flight, and the new one for a completion accepted after
read.                                              the write's own completion has left.
The scrubber reads a tag bank only at edges at     Both use the same single-port bank. The plan gives the rule
which the completion path does not.                only for tag_next.
The bus map sequencer writes only at edges         The bus map is one single-port macro.
without a completion read.
The write buffer is written back at the first      A window write needs no window read, so the buffer is always
edge with no window read.                          empty again before the next write leaves stage 2.
A deadlock is a state of a paused host in which    Rumur's liveness check was tried on the message model. It
work remains and no event makes progress.          settled about 12,000 of 15,000,000 open states per second,
                                                   far too slow.
=================================================  ============================================================

The host pause works as follows. A paused host sends nothing new but still
takes completions, and it may resume only once the block has drained. A
paused state with work left that cannot progress then only steps back to
itself, and Rumur's default deadlock check (stuttering) reports it.

4. Properties
=============

Both models check the four properties below. A failed check stops the
search with an error trace.

===========  ============================================================================
Property     Check
===========  ============================================================================
Ownership    No two requests in the fabric carry one tag (message model). Every live
             request in the fabric owns its tag in the tag table. A completion is delivered only if
             the tag table entry belongs to the request that the completer answered.
             The pipeline model also checks at delivery that the tag is still held
             and has not been reissued.
Data         A memory request is routed as the host's last window write predicts. The
             completer bus is rewritten by an allowed mapping (section 3). The host
             receives a data completion for a routed read and UR for an unrouted one.
Order        No posted request is held behind a waiting non-posted one. A completion
             after the last one of its read, or for a read that is not outstanding,
             is an error. A configuration completion that is not expected is an error.
Deadlock     Rumur stuttering check with the host pause (section 3)
===========  ============================================================================

Every receiver handles its messages in a switch whose default is an error,
so a message that a state does not expect stops the search.

5. Results
==========

Both models were run with Rumur v2025.02.02 (Debian package), the
generated C compiled with ``cc -O2 -mcx16`` and four threads, by the
command below from the top of the repository.

.. code-block:: sh

   make -f model/model.mk model

The target builds into ``build/model/``, runs each verifier under a limit
of 300 s and fails when a model reports an error, times out or ends
without its summary line. The results of the run are given below.

===========  ===========  ============  =========  ============
Model        States       Rules fired   Time       Result
===========  ===========  ============  =========  ============
vhe_msg      22,175,600   135,234,260   89 s       No error
vhe_pipe     13,100,560   84,030,104    185 s      No error
===========  ===========  ============  =========  ============

The whole target took 4 min 42 s, generation and compilation included,
while another build shared the machine. The target was also shown to fail
when it cannot run. With RUMUR pointing to a missing file it stops with
error 127, and with MODEL_TIMEOUT=5 the pipeline model is cut off and the
run fails. A copy of the pipeline model without the stage 2 bypass fails
the target with "routed by a stale window".

6. Counterexamples
==================

6.1 Found while writing the models
----------------------------------

The traces below were found by the models as they were written. Each led
to the rule in the last column, which the models now contain.

===  ========  ==============================================================  ==============================================
No.  Model     Trace                                                           Rule
===  ========  ==============================================================  ==============================================
1    vhe_msg   A partial completion of a read reaches hcpl. Two ticks later    A completion that has passed the tag lookup
               the scrubber frees the tag, and the host then receives the      before the timeout still leaves, and the host
               completion of a read it has given up.                           discards it.
2    vhe_msg   After case 1 the host sends a new read with the same host       The host reuses such a tag only when the block
               tag while the old completion still waits in hcpl.               holds no completion of it.
3    vhe_pipe  A completion reads the old bus map entry, and the bus-number    The completer ID is checked against the
               write's own completion wins the merge ahead of it. A            mappings live between acceptance and the bus
               check at delivery rejected the old mapping.                     map read (section 3).
4    vhe_pipe  The last completion of a read waits at stage 3 because the      A tag freed at an edge also kills a completion
               merge gives the turn to a UR completion. The scrubber frees     of it held at completion stage 3.
               the tag in that cycle, and the completion is then delivered
               after its tag was freed.
5    vhe_msg   With FABRIC_LIFE set to CPL_TIMEOUT + 1, a read times out       The fabric returns a completion within
               and its tag is reissued while the first request is still in     CPL_TIMEOUT ticks of its request or never.
               the fabric. Two requests then hold tag 0, so the late           Otherwise a tag freed by the timeout must not
               completion would reach the new read. Found in 20,329 states.    be reissued for one more tick.
6    vhe_msg   With the bus map rewrite of the interface (section 4.3),        An entry in both the old and the new range is
               the second of two bus-number writes clears both entries         written with its new value and not cleared
               first. A completion from bus 0 then passes with its physical    first.
               bus number, which is neither the old nor the new mapping.
               Found in 262,386 states.
===  ========  ==============================================================  ==============================================

Cases 5 and 6 show gaps in the interface. Case 5 concerns section 8, whose
entry "Tag timed out, then its completion arrives" cannot be met when the
tag has been reissued, because the header does not tell the two requests
apart. Case 6 contradicts the entry "Bus map entry rewritten while
completions read it". Case 4 and the scrubber rule of section 3 are
implementation rules that the plan does not yet give.

6.2 Deliberate bugs
-------------------

Each check was shown to fail once on a bad model. The bug was put into a
copy of the model under ``build/model/demo/``, and the source files were
left unchanged. The bugs and the errors they raised are listed below.

=========  ==============================================  ====================================  ========
Model      Bug                                             Error                                 States
=========  ==============================================  ====================================  ========
vhe_msg    Quiet time of CPL_TIMEOUT ticks instead of      Tag held by two requests in the       98,423
           CPL_TIMEOUT + 1                                 fabric
vhe_msg    Bus map entries cleared before they are         Completer ID rewritten by neither     262,386
           rewritten (case 6)                              mapping
vhe_msg    FABRIC_LIFE of CPL_TIMEOUT + 1 (case 5)         Tag held by two requests in the       20,329
                                                           fabric
vhe_pipe   No kill of in-flight completions when their     Completion delivered after its tag    27,515
           tag is freed                                    was freed
vhe_pipe   No forwarding from the write buffer             Routed by a stale window              167
vhe_pipe   No bypass from the write leaving stage 2        Routed by a stale window              118
vhe_pipe   Scrubber free not cancelled by an earlier       Scrubber frees a free tag             65,850
           free of the same tag
=========  ==============================================  ====================================  ========

The traces are short. In the quiet-time bug a read is forwarded with tag 0,
rst_n strikes, and one tick later tag 0 is issued again while the request
sent before the reset is still in the fabric. Without the forwarding, a
window write opens VH 0 and a posted write of VH 0 that follows one cycle
later reads the stale macro while the new word sits in the write buffer.
Without the bypass, the posted write right behind the window write reads
the macro at the edge at which the buffer is loaded. Without the kill, the
trace is that of case 4. Without the cancel, the scrubber reads tag 0 as
expired, and at the next edge the last completion frees tag 0 at stage 3
before the scrubber frees it again.
