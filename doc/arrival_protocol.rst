Fragment arrival protocol
=========================

A message reaches the receive side as eight fragments, one per rail, each
carrying the sender's epoch, the 16-bit sequence number and the descriptor in
its header. The receive framer of a rail writes a good fragment into one of the
rail's eight buffer slots and hands the slot over to the core side with an
arrival record. The fragment-arrival tracker (``frag_tracker``) gathers the
records of one message in a tracker slot, grants a decode once six fragments are
in or the message's timer expires, and returns every buffer slot it does not
pass on to the decode control. The decode control frees the slots of a granted
message with its last row command.

Receive path
------------

A buffer slot belongs to exactly one owner at a time: the framer while it fills
it, then the core side from the handover until it is freed. On the core side the
owner is, in turn, the arrival queue, the tracker's arrival register, a tracker
slot, the grant register and the decode control. A slot is freed exactly once,
by the tracker (``arr_free_valid``) when it discards the fragment, or by the
decode control (``cmd_free``) after the last row of the message it belongs to.
A frame with a bad CRC, length or index produces an arrival record without a
slot, which is counted and dropped.

The tracker holds 16 tracker slots. Message ``(e, s)`` always uses tracker slot
``s[3:0]``, so only the upper 12 bits of the sequence number and the epoch are
stored and compared. A tracker slot holds:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - busy
     - a message is being gathered
   * - epoch, sequence
     - the message, ``seq[15:4]`` only
   * - arrived
     - rails whose fragment has joined, one bit per rail
   * - buffer slot
     - the buffer slot of each arrived rail
   * - written
     - the descriptor is in the descriptor RAM
   * - ended
     - a fragment of a newer epoch has ended the message
   * - expired
     - the message timer has run out
   * - passed
     - rails that have delivered this message or a newer one
   * - timer
     - 24-bit count of the unpaused cycles left
   * - last finished
     - epoch and sequence of the last message granted from this slot, and a
       valid bit

Order of messages
-----------------

Messages are compared in serial order. Epoch ``a`` is newer than epoch ``b``
when ``(a - b) mod 256`` lies in 1 to 127. In one epoch, sequence number ``a``
is newer than ``b`` when ``(a - b) mod 65536`` lies in 1 to 32767; within one
tracker slot this is the 12-bit difference of ``seq[15:4]`` in 1 to 2047. A
message of a newer epoch is newer than every message of an older one. Two
messages that are not ordered this way (a difference of exactly half the space)
count as not newer.

The sender numbers its messages from 0 after its core reset. Software must
therefore write a new transmit epoch, 1 to 127 ahead of the previous one in
serial order, after every core reset of the sender and before the first message
is sent.

Frames of one rail arrive in the order they were sent. The link may lose,
corrupt or repeat a frame and may delay one rail against the others.

Tracker rules
-------------

A good arrival record ``(e, s)`` from rail ``r`` is classified against tracker
slot ``j = s[3:0]``:

.. list-table::
   :header-rows: 1

   * - tracker slot
     - arrival
     - action
   * - busy with ``(e, s)``
     - rail ``r`` not arrived
     - join: set the rail's bit and buffer slot
   * - busy with ``(e, s)``
     - rail ``r`` already arrived
     - discard (duplicate)
   * - busy with ``(e', s')``
     - ``e`` newer than ``e'``
     - set ended; the arrival waits
   * - busy with ``(e, s')``
     - ``s`` newer than ``s'``
     - the arrival waits
   * - busy with ``(e', s')``
     - not newer than ``(e', s')``
     - discard (older message)
   * - free, last finished valid
     - not newer than the last finished
     - discard (late)
   * - free
     - otherwise
     - allocate: busy, the rail's bit, timer loaded, written, ended, expired
       and passed cleared; the descriptor is written

A discard frees the fragment's buffer slot at once and counts in
``FRAG_DISCARD``. A waiting arrival holds its rail's arrival register, so the
rail's later records queue behind it.

A busy tracker slot is ready for a grant once its descriptor is written and six
rails have arrived, its timer has expired, or it has been ended. The grant
carries the arrived rails and their buffer slots. It is lost when fewer than six
rails arrived, whatever the reason for the grant. A message ended by a newer
epoch with six or more fragments is therefore rebuilt, and one with fewer is
returned lost at once. When more than six rails arrived, the six lowest are used
and the others are freed with the decode; ``u1 < u2`` are the two rails not used.
At the grant the tracker slot is freed and records the message as its last
finished. Fragments that arrive later are discarded by the rule above, so a dead
rail never holds a tracker slot.

The tracker's last finished records are cleared once it has been idle (no busy
tracker slot and no arrival record) for one timeout. This keeps a tracker slot
that saw none of its messages for half the sequence space from discarding new
messages as old ones. It relies on the timeout being longer than any frame can
lag on its link.

Message timer
-------------

A timer starts at the allocation with the value of ``TIMEOUT`` and counts the
cycles in which it is not paused. A timeout of 0 never expires. Every timer
pauses while the grant register holds a grant that the decode control has not
taken, and while the decode control has no egress credit (``decode_stall``).

The timer of tracker slot ``j`` also pauses while some rail ``r`` is blocked,
has not arrived in ``j``, and has not passed ``j``. A rail is blocked while its
eight buffer slots are held by the core side (``ctl_full``) or while its arrival
waits in the tracker for a busy tracker slot. It has passed ``j`` once it has
delivered a good record of the message in ``j`` or of a newer one. Because a
rail delivers in order, a rail that has passed a message can no longer bring a
fragment of it, and its backpressure no longer holds the message up. The oldest
unfinished message is therefore never paused by a rail's backpressure, which is
what makes the rule free of deadlock, while a message whose fragment is held
back behind a blocked rail does not time out.

Tracker pipeline
----------------

The tracker's loop (bitmap update from up to eight arrivals, the six-of-eight
or timer test, the grant and the slot update) takes one core cycle. The
classification of an arrival is made one cycle ahead of its action, from
registers only, and the action is stored as one of four flags per rail. A
comparison made in the cycle in which its tracker slot is allocated or granted
is not used; the arrival compares again in the next cycle. The grant register is
separate from the tracker slots, and the arrival records are registered beside
the tracker.

.. list-table::
   :header-rows: 1

   * - register
     - per
     - contents
   * - arrival register
     - rail
     - valid, epoch, sequence, buffer slot, descriptor, one-hot tracker slot,
       pending (allocated, descriptor not yet written)
   * - action flags
     - rail
     - join, discard, allocate, end; waiting
   * - tracker slot
     - tracker slot
     - as above
   * - grant register
     - one
     - valid, lost, tracker slot, sequence, epoch, arrived, use, ``u1``,
       ``u2``, buffer slots
   * - priority mask
     - one
     - tracker slots after the last one granted
   * - scan pointer
     - one
     - tracker slot whose passed bits are updated this cycle

An arrival record is taken when the rail's arrival register is empty
(``arr_ready`` is its inverse), so a rail delivers at most one record every two
cycles. A record is compared in the cycle after it is taken and acts in the
cycle after that. Several rails may act in one cycle. Two rules keep their
actions apart:

* only the lowest rail that discards in a cycle does so, so that
  ``count_discard`` counts every discard;
* only the lowest rail that allocates a given tracker slot does so; the others
  compare again and join the new message two cycles later.

Grants go round robin from the tracker slot after the last one granted. A grant
is loaded only into an empty grant register, so two grants are at least two
cycles apart.

The scan pointer visits one tracker slot a cycle and sets the passed bit of
every rail whose last delivered record is that slot's message or a newer one. A
passed bit can thus be up to 16 cycles late, which only lengthens a pause.

Descriptor RAM
^^^^^^^^^^^^^^

The descriptor of a message takes words ``{tslot, 0}`` (bits 31:0) and
``{tslot, 1}`` (bits 63:32) of the 256x32 RAM. The allocating rail's arrival
register keeps the descriptor until a writer, which serves pending rails round
robin, has written both words; only then is the tracker slot marked written and
the rail's register released. The two reads of a grant start at the edge that
loads the grant register, ahead of the handshake, because the tracker slot is
free from that edge on and a new message in it writes its own descriptor there.

.. list-table::
   :header-rows: 1

   * - core edge
     - descriptor RAM port
   * - G
     - grant register loaded; read of word 0 set up
   * - G+1
     - word 0 read; read of word 1 set up
   * - G+2
     - word 1 read; word 0 captured
   * - G+3
     - ``desc`` loaded
   * - H
     - handshake (``grant_valid`` and ``grant_ready``), H ≥ G+1
   * - H+2
     - ``desc_valid`` for one cycle, three cycles after the handshake cycle

Reads take the port before the writer. The tracker slot cannot be allocated
again before G+2, and the first descriptor write of a new message in it reaches
the RAM at G+5 at the earliest, so a grant always reads its own descriptor.

Limits
------

A message whose first fragment reaches the tracker after a newer message of the
same tracker slot has been allocated is discarded without a report. This needs
one rail to run 16 or more messages ahead of the others for that message. Every
message is reported exactly once as long as the skew between rails stays below
16 messages (about 700 ns at the full rate of one message per 61 core cycles)
and no core reset of the receiving block falls between the arrival of its first
fragment and its report or the arrival of its last fragment, whichever is later.
That reset drops without a report the messages whose fragments arrived before it
and that are not yet returned, and the fragments that arrive after it start new
messages.

A fragment that arrives more than one timeout after the tracker went idle is
taken for a new message and reported lost.

The partition's ``ctl_full`` is the core side's view. After a free it drops
before the framer sees the slot free, so a frame can be refused for the
synchronizer latency (two to three rail cycles) while the timers run.

Model checking
--------------

Two models in ``model/murphi`` are run by ``make model`` with Rumur. Each is
built with ``--deadlock-detection stuck`` and compiled with ``-O2 -mcx16``. The
run fails on any error or when a model runs past five minutes. Fields that are
idle are undefined, so that states that differ only in stale values are counted
once.

.. list-table::
   :header-rows: 1

   * - model
     - contents
     - size
   * - ``arrival.m``
     - messages: sender with core reset and epoch change, links that lose,
       corrupt, repeat and delay frames and can die, framer with buffer slot
       allocation and one arrival record queued, tracker rules, timers, grant,
       decode and release
     - 3 rails, six-of-eight scaled to two of three, 2 tracker slots, 2 buffer
       slots per rail, 3 messages in epoch 0 and 1 in epoch 1, at most 2
       faults
   * - ``tracker_pipeline.m``
     - the tracker cycle by cycle: arrival registers, one-cycle-ahead
       classification and its recompare, discard and allocation priority,
       bitmap update, ready test, round-robin grant, grant register and
       handshake, slot update, last finished records, registered discard
       frees, descriptor writer, RAM port schedule and descriptor capture
     - 2 rails needing 2, 2 tracker slots, 2 buffer slots per rail, 3-bit
       sequence numbers and 2-bit epochs in serial order, messages (0,0),
       (0,1), (0,2) and (1,0), at most 1 lost or repeated frame

``arrival.m`` checks:

* ownership: every held buffer slot has exactly one owner, no two tracker slots
  name one buffer slot, no slot is freed while free or by a unit that does not
  own it;
* data: a grant uses only fragments of its own message, a tracker slot holds
  only its own sequence numbers, and a grant is lost exactly when fewer
  fragments arrived than a decode needs;
* order: no message is reported twice, and each tracker slot finishes its
  messages in increasing serial order;
* backpressure: no timer expires while a missing fragment of its message is
  refused by a full rail, or queued behind a waiting arrival, without a copy
  having reached the tracker;
* deadlock: in every state some rule is enabled, or the system is quiescent
  with every buffer slot free and the sender done.

``tracker_pipeline.m`` checks:

* every action of an arrival agrees with the classification against its
  tracker slot as it is in that cycle;
* every held buffer slot has exactly one holder in the tracker, the discard
  output or the decode control, and no slot is freed twice;
* a grant and a tracker slot hold only fragments of their own message, and a
  grant uses exactly the needed rails unless it is lost;
* a tracker slot marked written has its descriptor in the RAM, and every
  ``desc_valid`` carries the descriptor of the grant taken three cycles
  before;
* the decode control is never given a grant while it is busy;
* from every state, with the decode control always ready and every timer
  expired, all traffic drains within 16 cycles (15 is not enough at this size).

Neither model covers:

* sequence numbers wrapping, the serial window and the idle clearing beyond
  the assumption stated above; the senders send only 4 messages;
* timer lengths: a timer expires as an event at any time it is not paused, and
  in the pipeline model at any cycle;
* the synchronizer latency of the fill and free handover, which the protocol
  model treats as atomic;
* arrival queues of four records; the protocol model queues one and the
  pipeline model offers a record whenever the arrival register is empty;
* the egress pause, which only lengthens pauses and never waits on a timer;
* in the pipeline model, more than two arrivals in one cycle, extra fragments
  beyond those needed, the timers, the scan pointer and the pause logic;
* the descriptor's value, which both models replace by the message's own epoch
  and sequence number.

The pipeline model was first written with three rails; it did not finish in
five minutes and was cut to two.

Decisions made for the models
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Writing the models required these rules, which the tracker implements:

* messages are ordered in serial order of epoch, then sequence number;
* an arrival older than its tracker slot's message, or not newer than the last
  finished one, is discarded, and a newer one of the same epoch waits;
* a message ended by a newer epoch is rebuilt if six fragments arrived;
* a grant waits until the message's descriptor is written;
* the per-slot pause rule with blocked and passed rails;
* the last finished records are cleared after an idle timeout;
* frames of one rail arrive in order, with a repeated frame right after its
  original;
* one discard a cycle and one allocation per tracker slot a cycle, lowest rail
  first, with a recompare for the others;
* the descriptor is read from the edge that loads the grant.

Counterexamples
^^^^^^^^^^^^^^^

The first three rules stood as the last column describes them before the model
found the counterexample shown, and were changed as it says. Each model keeps
the earlier rule behind a constant, and ``make model`` checks that setting it
to false still gives the counterexample.

.. list-table::
   :header-rows: 1

   * - constant
     - counterexample (model sizes)
     - rule change
   * - ``EPOCH_ORDER``
     - Message (0,0) is sent and the sender resets to epoch 1. Rails 0 and 2
       lose their frames of (0,0) and rail 1's frame is late. Rail 2 delivers
       (1,0), which takes tracker slot 0. Rail 1's late (0,0) then ends (1,0)
       as lost, although its other fragments are still on the way, and
       allocates the slot for (0,0), so the slot finishes (0,0) after (1,0)
       and (1,0) would be reported a second time. Found in 14 steps.
     - Any other epoch used to end the message in the slot. Now only a newer
       epoch ends it; an older one is discarded, in a busy slot and against
       the last finished message.
   * - ``SEQ_ORDER``
     - Rail 2 loses its frames of (0,0) and (0,1) and delivers (0,2), which
       takes tracker slot 0. Rails 0 and 1 hold (0,0) in their arrival
       registers, waiting for slot 0, and (0,1) in their queues, so both are
       full and refuse (0,2). The timer of (0,2) pauses for both rails, and
       nothing moves: deadlock. Without the pause, (0,2) would be lost
       falsely and then reported again. Found in 12 steps.
     - An arrival of the same epoch used to wait whenever its slot held another
       message, and was compared with the last finished message for equality
       only. Now an arrival older than the slot's message, or not newer than
       the last finished one, is discarded.
   * - ``PAUSE_PASSED``
     - Rails 1 and 2 die. Rail 0 delivers (0,0) and (0,1), which can never be
       rebuilt, and its two buffer slots are full. Every timer pauses because a
       rail is full, so neither message ever times out: deadlock. Found in 10
       steps.
     - A full rail used to pause every timer. Now it pauses only the timers of
       messages it has neither delivered nor passed, and a rail whose arrival
       waits in the tracker counts as blocked too.
   * - ``RECOMPARE_ON_CHANGE``
     - Rails 0 and 1 deliver the first fragments of (0,0) in the same cycle.
       Both compare as allocations; rail 0 allocates, and rail 1 would act in
       the next cycle on its stale comparison and allocate the busy slot again.
       Found in 3 steps.
     - This check stands for the recompare rule of the pipeline, which the
       design had from the start; the model shows that the check fails
       without it.

Runs
^^^^

The figures below are from ``make -C model/murphi`` on 25 December 2026, with
Rumur v2025.02.02 and four threads.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - ``arrival.m``
     - no error
     - 5,368,739
     - 25,520,442
     - 87 s
   * - ``tracker_pipeline.m``
     - no error
     - 4,684,526
     - 19,517,704
     - 169 s
   * - ``arrival.m``, ``EPOCH_ORDER`` false
     - out of order, as expected
     - 152,710
     - 595,162
     - 7 s
   * - ``arrival.m``, ``SEQ_ORDER`` false
     - deadlock, as expected
     - 109,542
     - 418,956
     - 5 s
   * - ``arrival.m``, ``PAUSE_PASSED`` false
     - deadlock, as expected
     - 52,768
     - 185,901
     - 2 s
   * - ``tracker_pipeline.m``, ``RECOMPARE_ON_CHANGE`` false
     - stale comparison, as expected
     - 33
     - 68
     - 0 s

The counterexample runs use one thread, so that their traces are the shortest
and the same on every run.
