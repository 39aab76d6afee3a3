=======================
Cell Ownership Protocol
=======================

A payload cell always has exactly one owner: one of the two free lists, the
allocation prefetch FIFO, the cell writer while it builds a frame, or the
frame once its end has been sent. A frame owns its cells until its last copy
is released, and is then appended to a free list with one link write. A
headroom cell is owned by the edit engine's free list, by a queued copy from
admission to pop, and by the walker from pop to retire. The protocol and the
frame-table pipeline that carries it are model-checked in Murphi
(``murphi/cell_messages.m`` and ``murphi/ft_pipeline.m``) with ``make -C murphi
model``.

1 Protocol
==========

1.1 Owners
----------

The owners of a payload cell and the events that move it are given in the
following table.

=================  ============================  =============================
Owner              Entered by                    Left by
=================  ============================  =============================
free list j        append, chain free            pop (never the list's anchor)
prefetch FIFO      pop                           allocate to a writer
writer w           allocate                      frame end
frame (head h)     frame end                     last release, chain free
lost               last release of a bad frame   core reset (not modeled)
=================  ============================  =============================

The owners of a headroom cell are given in the following table.

=================  ==========================  ===============================
Owner              Entered by                  Left by
=================  ==========================  ===============================
engine free list   headroom return             engine takes it for a copy
queued copy        enqueue by the edit engine  walker pop
walker p           walker pop                  retire, including a drain
returning          retire                      headroom return at the engine
=================  ==========================  ===============================

1.2 Messages
------------

Each message has a receiver state in which it is expected. A message that
arrives in any other state is an error in the model. The messages are given
in the following table.

==============  ========================  ======================================
Message         Expected state            Effect
==============  ========================  ======================================
allocate        list holds 2 or more      head cell to the prefetch FIFO, then
                cells                     to a writer
link            both cells owned by the   ``link[prev] = next``
                writer, link unset
frame end       no link write pending     chain closed, owned by its head
commit          head count is 0           count, tail and bad = 0 written
copy dispatch   commit accepted           one request per admitted port
read            cell owned by the copy's  walker checks the data tag and follows
                frame                     the link unless it is the last cell
release         head count 1 or more      count decremented, bad ORed in
chain append    chain owned by a frame    list anchor linked to the chain head
                with count 0
abort           frame not committed       chain appended as above
drain           port down                 copy retired without reads, headroom
                                          cell returned
headroom ret.   cell is returning         cell back in the engine's free list
==============  ========================  ======================================

2 Frame-Table and Free-List Pipeline
====================================

2.1 Frame-table read-modify-write
---------------------------------

The frame table accepts one operation a cycle. A COMMIT carries head, tail
and copy count. A RELEASE carries head, cell count and the bad flag. The
stages are given in the following table.

=====  ======================================================================
Stage  Action
=====  ======================================================================
S0     operation accepted, RAM read address (head) registered at the end
S1     RAM read data valid, no output register
S2     check and correction, bypass, new value computed
S3     RAM write of the new value, history registers W1 and W2 behind it
=====  ======================================================================

A write presented in cycle t is seen by a read whose address is registered
at the end of cycle t + 1 or later. An operation accepted in cycle t
therefore misses the writes of the operations in S3 in cycles t, t + 1 and
t + 2. When it is in S2 in cycle t + 2 these are held in S3, W1 and W2, so
the bypass needs exactly these three entries. The newest matching entry
wins (S3, then W1, then W2, then the RAM data).

When a RELEASE takes the count to 0, the frame's chain (head, the tail from
the table and the cell count from the release) is pushed into the append
queue. If the frame is marked bad, nothing is appended and the cells are
reported lost.

2.2 Free lists
--------------

Each of the two lists holds head, tail and count in registers and its links
in the link RAM. Its last cell is the anchor and is never popped, so a list
pops only while it holds at least two cells. Because of the two anchors,
at most 2,046 of the 2,048 cells can be in use.

A pop issued in cycle t registers the read of ``link[head]`` at the end of
cycle t, loads the corrected word at the end of cycle t + 2, and the list
head holds it from cycle t + 3, when the next pop of that list can issue.
With the lists taken in turn this gives up to two cells in three cycles
(62.5 M cells/s), against the 30 M cells/s required.

An append of chain C to D writes ``link[tail] = C`` and sets the tail to D
in one cycle, and the count grows at the end of that cycle. A pop in the
next cycle registers its read one edge after the write and sees the new
link.

3 Decisions
===========

The models needed the following rules, which the RTL must follow.

===  ==========================================================================
No.  Decision and reason
===  ==========================================================================
D1   A frame ends, good or aborted, only after the link of every cell it took
     is written. A port reset mid-frame waits for the pending link write,
     because a cell taken but not linked would be outside the freed chain.
D2   Allocation pops the list whose turn it is. If that list cannot pop (one
     cell left or a pop in flight), the other list is popped. After a pop
     from list j the turn goes to the other list.
D3   An append goes to the list with fewer cells, compared on the counts at
     the start of the cycle. A tie goes to list 0.
D4   The pop decrements the count in its issue cycle, and the popped cell
     enters the prefetch FIFO at the same edge. The count includes the
     anchor and excludes the prefetch FIFO.
D5   Writer link writes have priority on the link-RAM write port, and the
     append waits. A writer writes the link of a popped cell two cycles
     after the pop at the earliest, after the pop's read is registered.
D6   The edit engine holds ``copy_ready`` low while its headroom free list is
     empty. Admission counts a headroom cell free when it sees the retire,
     and the return to the engine can arrive later (test headroom_return_race).
D7   Copy requests leave admission only after the frame-table commit is
     accepted, so a release never finds a count of 0.
D8   A release carries the frame's cell count, and the last release appends
     head, the tail from the frame table, and that count.
D9   A COMMIT writes count, tail and a clear bad mark without using the old
     value. A count of 0 marks an idle entry, and its tail and bad mark are
     don't-care.
D10  ``free_ready`` of the chain-free input is low while a RELEASE is in S2
     or the append queue is full. An append from a last release never waits,
     so the queue must always have room for it.
D11  A copy whose link word fails is retired with ``bad`` set. The frame's
     last release frees nothing and its cells are counted lost.
D12  A down port's walker retires the copy in progress and then every queued
     copy without reads. Each returns its headroom cell at retire.
===  ==========================================================================

4 Model Checking
================

4.1 Models
----------

The message model moves whole messages atomically in any order the
protocol allows. The pipeline model advances all registers of the frame
table, the link RAM and the free lists once per rule, with the writers,
admission and walkers as a nondeterministic environment. Payload cells are
a scalarset, so runs use symmetry reduction. Idle fields are undefined. The
sizes are given in the following table.

========================  ===============  ===============
Parameter                 cell_messages    ft_pipeline
========================  ===============  ===============
payload cells             6 (3 + 3)        6 (3 + 3)
cells a frame             1 or 2           1 or 2
writers or live frames    2 writers        2 frames
egress ports              2                not modeled
copies a frame            0 to 2           1 to 3
headroom cells            2                not modeled
prefetch FIFO             2                2
queued frame ends         1                not modeled
queued copy requests      1                not modeled
retires in flight         1                one a cycle
append queue              atomic           2
link-word failures        1                1 bad release
========================  ===============  ===============

4.2 Properties
--------------

The properties checked are given in the following table.

=================  ===========================================================
Property           Check
=================  ===========================================================
ownership          every allocate, link, read, append and pop finds the cell
                   with the owner it expects (no use after free)
double free        every appended cell is owned by the frame being freed, and
                   each list walks from head to tail through exactly its count
no leak            at quiescence every cell is free, prefetched or lost, every
                   headroom cell is free and every frame-table count is 0
data               a walker reads only cells tagged by its frame's writer
order              copies of one port are popped in commit order
counts             the S2 result equals the copies still outstanding
headroom           reservations equal queued, walked and pending copies
deadlock           rumur stuttering detection, and quiescence reachable from
                   every state (liveness)
=================  ===========================================================

4.3 Results
-----------

Both models pass. The figures of the recorded ``make model`` run are given
in the following table (rumur v2025.02.02, two threads, ``-O2 -mcx16``).

===============  =========  ===========  ========  ============
Model            States     Rules fired  Time      Result
===============  =========  ===========  ========  ============
cell_messages    913,504    4,410,150    130 s     no error
ft_pipeline      488,275    2,240,117    184 s     no error
===============  =========  ===========  ========  ============

The state search takes about 50 s in each model. The rest is the liveness
pass, which runs on one thread. A model that runs past five minutes fails
the target and must be cut down further.

No counterexample was found against the rules of section 2 as stated. The
only failure in the design rules was the headroom race of D6, which the
contract of the edit engine did not cover.

4.4 Left out
------------

The models were cut to stay under five minutes and leave out the following:

* SECDED, single-bit correction and the retirement of a free list whose pop
  meets an uncorrectable word. Core reset and the return of lost cells.
* Strict priority between classes. Each port has one queue, so order is
  checked per port and class only.
* The second edit engine, per-port headroom quotas and payload-cell limits.
  Admission picks any subset of the ports that are up and fit the pool.
* Only port 0 of the message model goes down, and it comes back up only
  after its drain has finished.
* The reader's next-cell lookups, which share the pointer-chase pipeline
  with the pops.
* Seven copies. The count never passes 3, which fills the three-entry
  bypass window with a commit and three back-to-back releases.
* The depth of the append queue at line rate. Two entries never overflow at
  model size, and the real depth must come from the rate calculation.
* The data tag identifies the writer only. Reuse of a cell by the same
  writer is caught by the ownership check, not by the tag.
* The pipeline environment may release a copy one cycle after its commit,
  which is more than the real copy path allows.

5 Counterexamples and Tests
===========================

Each design switch was turned off once to see the checks fail. The
counterexamples and the tests that follow from them are given in the
following table.

=======================  ==========================  ==========================
Test                     Stimulus                    Expected result
=======================  ==========================  ==========================
commit_release_adjacent  Without the bypass, a       Cell manager testbench.
                         COMMIT of count 1 is        The chain is appended once
                         followed by its RELEASE in  and both lists are whole
                         the next cycle. The         after. Not reachable at
                         release reads count 0 from  top level, where the copy
                         the RAM.                    path is longer than the
                                                     window.
broadcast_release_burst  Without the bypass and      A 64-byte broadcast to
                         with releases at least 3    seven idle ports, all
                         cycles after the commit, a  copies finishing together,
                         count-2 frame releases in   repeated. Every chain is
                         two consecutive cycles.     freed, the lists and the
                         The second reads 2 and      prefetch FIFO hold every
                         writes 1, so the count      cell, CELLS_LOST stays 0.
                         never reaches 0.
anchor_collision         Without the anchor rule,    Cell exhaustion on all
                         list 0 holds one cell X. A  ports with a last release
                         pop of X registers its      landing while a list holds
                         read of ``link[X]`` at the  its anchor only. No list
                         same edge as an abort       goes below one cell, every
                         writes ``link[X] = C``,     egress frame matches the
                         and the head is loaded      model, and the lists are
                         from the old word.          whole after.
headroom_return_race     With the engine not         A side's headroom pool
                         waiting, a copy retires,    filled to its last cell
                         admission counts its        under pause, one copy
                         headroom cell free and      retired, and a two-copy
                         admits a two-copy frame,    frame to that side
                         and the second copy finds   admitted at once. Both
                         the pool empty before the   copies are sent, no
                         return arrives.             DROP_QUOTA, and the pool
                                                     is whole after.
=======================  ==========================  ==========================
