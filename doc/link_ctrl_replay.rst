Replay and restart
------------------

Every lane end has a sender and a receiver, both in the core domain. The
sender numbers the user's frames, keeps each one in the replay buffer until the
far receiver acknowledges it, and replays from the oldest unacknowledged frame
(go-back-N) on a negative acknowledgement or a timeout. The receiver takes
frames strictly in order, returns a cumulative acknowledgement for each frame it
takes, and asks for a replay when it sees a gap or a corrupt frame. The two
ends of a link are independent and run the same logic. In the loopback bench
the far end is the lane itself, which the rules below handle without a special
case.

A reset of any domain at either end starts a restart. Both ends clear their
session state, renumber from 0 through a RESYNC handshake, and hold their user
ports not ready until the handshake is over.

Frames
~~~~~~

Every frame on the link carries a type and a CRC. A frame whose CRC fails is a
corrupt frame, and its type and number are not trusted.

.. list-table::
   :header-rows: 1

   * - Type
     - Fields used by the protocol
     - Meaning
   * - DATA
     - ``seq``, payload, ``last``
     - one user frame, numbered ``seq``
   * - ACK
     - ``seq``
     - the receiver has taken every frame before ``seq`` and expects ``seq``
   * - NAK
     - ``seq``
     - as ACK, and the sender must replay from ``seq``
   * - RESYNC
     - none
     - the sending end has restarted and asks the far end to restart
   * - RESYNC_ACK
     - none
     - answer to a RESYNC, the answering end has restarted

``seq`` is ``SEQ_W`` bits wide and counts modulo ``N = 2**SEQ_W``. The RTL uses
``SEQ_W = 8``. ACK, NAK, RESYNC and RESYNC_ACK are control frames and carry no
payload.

Sequence space and window
~~~~~~~~~~~~~~~~~~~~~~~~~

The window ``W`` is the largest number of frames that the sender may hold
unacknowledged. It must meet both

* ``W <= REPLAY_FRAMES``, the number of maximum-length frames that the replay
  buffer holds, and
* ``W <= N / 2``.

The second limit comes from the receiver. Say the receiver expects ``e``. The
sender's unacknowledged frames run from its ``base`` to ``base + W - 1``, and the
receiver has taken every frame before ``e``, so ``base <= e <= base + W``. A
frame that arrives is therefore either a duplicate (``e - W`` to ``e - 1``), the
expected frame ``e``, or one past a gap (``e + 1`` to ``e + W - 1``). These are
``2W`` different numbers, and the receiver can only tell a duplicate (which it
answers with ACK) from a gap (which it answers with NAK) if they stay distinct
modulo ``N``, which gives ``2W <= N``. A go-back-N receiver that answered both
alike could use ``W <= N - 1``, but it would then either replay needlessly on
every duplicate or wait for a timeout on every gap.

With ``SEQ_W = 8`` the window is at most 128 frames, so in practice the replay
buffer depth sets it. The model runs at ``N = 4`` with ``W = 2``. Raising the
window to 3 there gives the first bench case below.

Sender
~~~~~~

The sender keeps three numbers: ``base`` (oldest unacknowledged frame),
``next`` (number for the next user frame) and ``send`` (next frame to put on
the link, from ``base`` to ``next``). The rules apply while the lane end is
open.

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - Action
   * - user frame offered
     - ``next - base < W``
     - ``in_ready = 1``, store the frame in the replay buffer at ``next``, ``next += 1``
   * - link free
     - ``send != next``, no RESYNC_ACK owed
     - send DATA ``send`` from the replay buffer, ``send += 1``
   * - ACK ``a``
     - ``a - base <= next - base`` (modulo ``N``)
     - free ``base`` to ``a - 1``, ``base = a``, and if ``send`` was behind ``a`` then ``send = a``
   * - NAK ``a``
     - as ACK
     - as ACK, then ``send = a``
   * - replay timeout
     - ``base != next`` and no ACK progress for ``T_REPLAY``
     - ``send = base``
   * - ACK or NAK outside the window
     - never seen in the model
     - ignore it and count a protocol error

The replay buffer frees a frame only through an ACK or NAK whose number is past
it. ``T_REPLAY`` has no lower bound for correctness, because a replay that is too
early only produces duplicates. It should exceed the round trip ``T_RT`` (below)
to avoid wasted replays.

Receiver
~~~~~~~~

The receiver keeps ``expect``, the number of the next frame to take, and a flag
``nak_sent``. It owes at most one control frame at a time. A NAK owed replaces an
ACK owed, and the frame carries the value of ``expect`` at the time it is sent.

.. list-table::
   :header-rows: 1

   * - Frame received
     - Condition
     - Action
   * - DATA ``seq = expect``
     - space for a maximum-length frame reserved in the receive buffer
     - take it, ``expect += 1``, clear ``nak_sent``, owe ACK
   * - DATA ``seq = expect``
     - no space
     - drop it and send nothing. The sender's timeout replays it.
   * - DATA, ``expect - seq`` from 1 to ``W``
     - duplicate
     - drop it, owe ACK (unless a NAK is owed)
   * - DATA, ``seq - expect`` from 1 to ``W - 1``
     - gap
     - drop it. If ``nak_sent`` is clear, owe NAK and set ``nak_sent``.
   * - corrupt frame of any type
     -
     - drop it. If ``nak_sent`` is clear, owe NAK and set ``nak_sent``.

With ``W <= N / 2`` no other sequence number can arrive. A frame is never
acknowledged, and ``expect`` never moves, unless the space for the whole frame
has been reserved. The RTL reserves a maximum-length frame's space before it
writes the first word, and it commits the write pointer and moves ``expect`` only
after the CRC of the last word has checked. A frame that fails its CRC releases
the reservation.

Restart
~~~~~~~

A lane end is in one of three phases.

.. list-table::
   :header-rows: 1

   * - Phase
     - Frame or event
     - Action
   * - any
     - reset of the core, transmit or receive domain of this end
     - clear the sender, the receiver and both sides of every FIFO of the lane end, then enter DRAIN when all three domains are out of reset
   * - DRAIN
     - any frame
     - discard it (RESYNC and RESYNC_ACK too)
   * - DRAIN
     - ``T_DRAIN`` elapsed
     - send RESYNC, start the RESYNC timer, enter WAIT_ACK
   * - WAIT_ACK
     - RESYNC_ACK
     - enter OPEN with ``base = next = send = expect = 0``
   * - WAIT_ACK
     - RESYNC
     - owe RESYNC_ACK and stay in WAIT_ACK (the state is already clear)
   * - WAIT_ACK
     - DATA, ACK, NAK or corrupt frame
     - discard it
   * - WAIT_ACK
     - RESYNC timer (``T_RESYNC``) expired
     - send RESYNC again, restart the timer
   * - OPEN
     - RESYNC
     - clear the sender, the receiver and both buffers, owe RESYNC_ACK, stay in OPEN with all numbers at 0
   * - OPEN
     - RESYNC_ACK
     - never seen in the model. Ignore it and count a protocol error.

An owed RESYNC_ACK is sent ahead of every other frame of its end. The model
shows that this order is not needed for correctness (a DATA frame sent ahead of
it is discarded by the far end in WAIT_ACK and replayed later), but it keeps the
round trip bounded.

``T_RT`` is the longest time from a core putting a control frame into its
transmit FIFO to the far core answering it and the answer reaching the first
core, with both transmit FIFOs full of data ahead of each frame. ``T_DRAIN`` and
``T_RESYNC`` must both exceed ``T_RT``. Then every frame that an end sent before
its reset, and every answer to it, has left the link when DRAIN ends, and at
most one RESYNC of an end is ever on the link. A RESYNC_ACK received in WAIT_ACK
therefore always answers the current RESYNC, and no tag is needed on RESYNC.
The RTL derives both timers from its FIFO depths and the clock ratios.

In the loopback bench the lane receives its own RESYNC while in WAIT_ACK. It
answers it, receives its own answer and opens. It behaves as two ends that see
the same events at the same time, which is one of the orderings the model
covers.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

Whichever domain is reset, both sides of every FIFO of the lane are cleared
before either side runs again (the flush sequence under Resets). This keeps, for
example, the transmit-side read pointer of the core-to-transmit FIFO from
running on alone while the core's write pointer returns to 0.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Cleared at this end
     - Seen by the far end
   * - core
     - sender, receiver, replay and receive buffer pointers, both sides of the core-to-transmit and receive-to-core FIFOs
     - RESYNC after ``T_DRAIN``, then a restart in OPEN
   * - transmit
     - framer and CRC state, both sides of the core-to-transmit FIFO. The core clears the sender and receiver and the receive-to-core FIFO.
     - as for core
   * - receive
     - capture and CRC check state, both sides of the receive-to-core FIFO. The core clears the sender and receiver and the core-to-transmit FIFO.
     - as for core

Every case ends in the same restart of both ends, so the three resets differ
only in which state is lost while the reset is held.

User ports during a restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_ready`` and ``out_valid`` are 0 whenever the lane end is not open: from the
moment a reset reaches the core side of the lane (see Resets), through DRAIN
and WAIT_ACK, and for at least one core cycle when an open end restarts on a
RESYNC. An ``in_valid`` in the first cycle after a reset ends is therefore not
taken. ``lane_up`` is 1 only in OPEN and falls on every restart, which together
with ``out_error`` (see Operation) is how the user is told of one.

A restart ends the session at both ends and discards

* the frames in the replay buffer, taken from the user but not yet acknowledged,
* the frames in the receive buffer, acknowledged but not yet taken by the user,
* a frame that the user was part way through giving or taking.

Within a session the receiving user gets a gap-free, duplicate-free prefix, in
order, of the frames that the sending user gave in the same session. Frames of a
session that has ended at the sender can still reach the receiving user before
the RESYNC reaches its end (they continue the same prefix), never after the
receiving end has restarted. Note that an acknowledged frame can still be lost,
when the receiving end restarts before its user takes it.

Model
~~~~~

``tests/cases/link_ctrl/model/replay.m`` is a Murphi model of the messages of
one lane. ``make model`` runs it outside CI through
``make -C tests/cases/link_ctrl/model``, which compiles it with rumur, builds
the verifier with ``cc -O2 -mcx16 -pthread`` under ``build/model/``, runs it on
four threads with a five-minute limit, and fails unless the verifier ends with
no error and its state count. ``make -C tests/cases/link_ctrl/model faults``
plants seven known faults in copies of the model and fails unless the checker
catches every one.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - RTL
   * - sequence space ``N``
     - 4
     - 256
   * - window ``W``
     - 2
     - ``min(REPLAY_FRAMES, 128)``
   * - replay buffer
     - 2 frames
     - set by the RTL
   * - receive buffer
     - 1 frame
     - set by the RTL
   * - link, FIFOs included
     - 2 frames each way
     - set by the RTL

End 0 sends data and end 1 receives it. Control frames run both ways, and
either end can be reset in any state at any time. Any frame on a link can be
dropped, and any frame can arrive corrupt. The replay timeout can fire at any
time. ``T_DRAIN`` and ``T_RESYNC`` are modelled by their effect: DRAIN ends, and
a RESYNC is resent, only when the end's earlier frames and every answer to them
have left the links. Ghost fields number each DATA frame within its sending
session and number the sessions, and the receiver's and sender's checks use
them.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - in order, exactly once
     - a frame taken by the receiver is the next one of the session it is paired with, and every duplicate or gap is classified against the right frame
   * - no frame from another session
     - every DATA frame at an open receiver, and every ACK or NAK at an open sender, belongs to the session pair of the handshake
   * - replay buffer frees only acknowledged frames
     - an ACK or NAK lies inside the window and names the frame after the last one the receiver took
   * - no acknowledgement without space
     - frames acknowledged equal frames held in the receive buffer plus frames delivered
   * - unexpected messages
     - a frame in a phase that does not expect it is an error
   * - window limit
     - ``2W <= N`` and ``W <= REPLAY``
   * - deadlock
     - rumur's default check, which fails on a state whose every transition leads back to it
   * - progress
     - after resets stop, every state can reach one with both ends open, nothing unacknowledged, nothing held and nothing on the links (rumur ``liveness``)

.. list-table::
   :header-rows: 1

   * - Size
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - as above
     - 859,656
     - 7,967,484
     - 14 s
     - no error
   * - receive buffer 2 frames
     - 1,230,984
     - 11,641,212
     - 22 s
     - no error
   * - links 3 frames each way
     - 5,309,944
     - 58,942,628
     - 85 s
     - no error

Only the first row runs in ``make model``. The other two were run once by hand
from edited copies of the model.

The model leaves out

* the second data direction (end 1's sender and end 0's receiver). It shares the
  links with the first and restarts with it, and its rules are the same,
* words within a frame, the CRC, the SRAM pipeline and the clock-domain timing.
  Frames move whole, and a FIFO's contents are part of its link, so the loss of
  a FIFO's contents in a reset is covered by dropped frames,
* time, apart from the ordering that ``T_DRAIN`` and ``T_RESYNC`` guarantee,
* other lanes, which share nothing with this one in the protocol,
* sessions further apart than four restarts, where the ghost session number
  wraps. A frame that old would be missed as stale, not reported falsely.

Decisions
~~~~~~~~~

* The window is at most half the sequence space, so that duplicates and gaps
  can be told apart.
* Duplicates are answered with ACK, and gaps and corrupt frames with a single
  NAK per expected number. Without the ACK for a duplicate the lane can stop
  making progress after a lost ACK.
* A frame without receive space is dropped silently, and the sender's timeout
  replays it. This avoids a NAK loop while the user stalls.
* A corrupt frame is treated as a possible DATA frame, since its type cannot be
  trusted.
* A restart is always of the whole lane at both ends, and it discards the
  receive buffer as well as the replay buffer.
* An end in DRAIN discards RESYNC, and an end in WAIT_ACK answers a RESYNC but
  opens only on a RESYNC_ACK. An end that opened while a RESYNC of its own was
  still on the link was restarted by it later, out of step with the far end.
* ``T_DRAIN`` and ``T_RESYNC`` exceed the round trip, so one RESYNC at most is on
  the link and RESYNC needs no tag.
* An ACK or NAK outside the window and a RESYNC_ACK in OPEN are ignored and
  counted in the RTL. The model shows that neither can happen.

Bench cases
~~~~~~~~~~~

The model produced the following counterexamples during its development, some
against earlier versions of these rules and the rest against the planted faults.
Each one becomes a directed test. Cases 1 to 5 run in the loopback bench. In
loopback a lane is never open when a RESYNC arrives, and the reset ports are
shared by all lanes, so cases 6 and 7, in which one end restarts while the other
stays open, also need a far end modelled in the testbench and driving
``rx_pos``/``rx_neg``.

1. Gap after a corrupt frame. Frames 0 and 1 are sent, frame 0 is corrupted on
   the link and frame 1 arrives. The receiver must send exactly one NAK 0 (not an
   ACK, as it would if it took frame 1 for a duplicate), the sender replays 0
   and 1, and the user gets 0 and 1 once each. Repeat with the numbers across the
   wrap (255 and 0) and with frame ``e + W - 1`` as the one that arrives. Found
   with ``W = 3, N = 4``.
2. Receive buffer full. The user holds ``out_ready = 0`` until the receive buffer
   is full, and one more frame arrives. It must not be acknowledged and
   ``expect`` must not move. After the user takes a frame, the replay timeout
   resends it and it is delivered once. Found by acknowledging without space.
3. Lost ACK. The ACK for frame 0 is dropped, the replay timeout resends frame 0,
   and the receiver must answer the duplicate with ACK 1 so that the sender frees
   frame 0 and goes on. Then drop every ACK for a while and check that traffic
   resumes when ACKs pass again. Found by the progress check with duplicates left
   unanswered.
4. Own RESYNC in WAIT_ACK. After any reset the loopback lane receives its own
   RESYNC in WAIT_ACK. It must answer with RESYNC_ACK and keep ``in_ready = 0``
   and ``lane_up = 0`` until that RESYNC_ACK arrives. Then drop the RESYNC_ACK
   once: the lane must stay in WAIT_ACK and open only after the next RESYNC and
   its answer. Found against the earlier rule that opened WAIT_ACK on a RESYNC,
   with this trace: both ends send RESYNC, end 0 opens on end 1's RESYNC and its
   RESYNC_ACK is dropped, end 1 is reset again and sends a second RESYNC, end 1
   opens on end 0's RESYNC, and the second RESYNC then restarts end 0 while end 1
   stays paired with the ended session.
5. RESYNC spacing. Drop the RESYNC_ACK of a handshake, and separately reset an
   end while its RESYNC is on the link. The next RESYNC must leave no earlier
   than ``T_RESYNC`` (or ``T_DRAIN`` after the reset) after the first, and the
   far end must never receive a RESYNC while it still owes a RESYNC_ACK. Found
   by sending RESYNC without the drain.
6. Restart of an open end. With both ends open and traffic running, reset one
   domain (core, then transmit, then receive, one per run). The lane must restart,
   the first frame after it must carry number 0 and be delivered, the scoreboard
   must see only an in-order prefix of the old session followed by the new one,
   and ``in_valid`` held from the first cycle after the reset ends must not be
   taken before ``lane_up`` rises. Run it in loopback, where the lane restarts as
   a whole, and against the testbench far end, resetting only the far end so that
   the block restarts in OPEN. Found by letting an open end answer a RESYNC
   without restarting.
7. Old frames before the RESYNC. The far end opens, sends frame 0, and has its
   core reset at once. The block must take and deliver frame 0 (it continues the
   ended session), then restart on the far end's RESYNC and deliver the new
   session from number 0. This was first flagged by an over-strict ghost check
   in the model and is legal behaviour. The test makes sure the RTL and the
   scoreboard both allow it.

.. model status: passes
