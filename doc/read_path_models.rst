================
Read Path Models
================

1 Models
========

The read path in clk_core (``read_port``, ``qos_arbiter``, ``axi_read_manager``,
``burst_buffer`` and ``unpacker``) is checked in two Murphi models before its
RTL is written. The message model follows requests, grants, AR requests and R
beats with their IDs and RLAST as atomic events in any order. The pipeline
model steps the same read path one clk_core cycle at a time, with the AR queue
and output register, the R input register, the two-beat skid, the registered
RREADY and the single-port buffers. Both models include the frame restart
flush. They run with ``make model``, outside CI.

Every beat carries a tag with its burst's sequence number in the frame, its
beat index and a frame mark. At a frame start, every beat and request still in
flight and every place in a buffer is marked old, so the models can tell a beat
of an abandoned frame from a new one even where the two have the same ID and
sequence number. Each buffer place also records whether it is free, reserved
for a given beat, or full, which allows every write and read to be checked
against its owner.

1.1 Events
----------

The events of each model are listed in the following table.

============================  =====================================  ========================================
Event                         Message model                          Pipeline model
============================  =====================================  ========================================
Request and grant             one grant to any requesting port       one grant per cycle to any requesting
                              while the AR queue has a free entry    port when the queue count is below two
AR                            queue to output register, fabric       same, with ARREADY chosen each cycle
                              accepts, each as its own step
R beat                        fabric returns the next beat of any    fabric offers the next beat of any ID
                              ID and the write stage handles it      while RREADY is high, or stalls
                              in the same step
Write stage                   writes, or discards during a flush     skid head first, else input register;
                                                                     blocked by a read of the same buffer
Unpacker read                 any cycle with a beat stored           any subset of ports each cycle
Frame start                   all ports at once                      all ports in one cycle
Flush end                     own step once outstanding is zero      cycle after outstanding is zero
============================  =====================================  ========================================

1.2 Sizes
---------

Both models are run at the smallest size at which requests of two ports
collide in the AR queue, the skid and the fabric. The sizes are compared with
the design in the following table.

=================================  ======  =============  ==============
Quantity                           Design  Message model  Pipeline model
=================================  ======  =============  ==============
Read ports                         6       2              2
Burst buffer (beats)               64      4              4
Burst length (beats)               16      2              2
Outstanding bursts per port        4       2              2
AR queue entries                   2       2              2
R skid (beats)                     2       none           2
Bursts per port and frame          many    3              3
Frame starts before frame end      any     2              2
=================================  ======  =============  ==============

Three bursts per frame make the third burst wrap the buffer. Frame starts that
come before every port has finished its frame are limited to two in a run, so
that a port that can never finish still shows as a deadlock instead of being
hidden behind a further frame start. Once every port has finished, a frame
start is always possible and the ports begin their next frame.

1.3 Properties
--------------

The properties checked are listed in the following table. A beat or request
that arrives where the state does not expect it is an error.

===================  ==================================================================
Property             Check
===================  ==================================================================
Buffer ownership     A write lands only on the place reserved for its burst and beat,
                     and a reservation covers only free places.
Frame ownership      A beat marked old is never written or read.
Data order           Every read returns the next beat of the port's frame, and stored
                     beats and reserved places follow the read pointer in frame order.
Skid                 The skid never holds more than two beats.
Counts               Stored, reserved and outstanding stay within their ranges, stored
                     plus reserved never exceeds the buffer, and outstanding equals the
                     bursts in flight.
Unexpected messages  An R beat or RLAST for a port with nothing outstanding, or an AR
                     request beyond the outstanding limit, is an error.
Deadlock             No state is reached in which every choice leaves the state
                     unchanged.
Frame completion     From every state, a state is reachable in which every port has
                     read its whole frame.
===================  ==================================================================

2 Rules Settled
===============

2.1 RREADY
----------

RREADY for the next cycle is asserted when the skid will hold no beat after
this cycle's moves, or when it will hold one beat and RREADY is low in this
cycle, that is ``RREADY_next = (skid_next + RREADY <= 1)``. A beat accepted
at the pins while RREADY is high reaches the input register one cycle later, so
the rule counts such a beat as present whenever RREADY is high. It uses only
registers, so RVALID stays out of the RREADY flop's input logic. A read conflict
in a stream of beats drops RREADY for one cycle, and the write stage has no idle
cycle afterwards.

The rules tried in the pipeline model are compared in the following table. The
cycles lost per conflict are derived by hand from a stream of one beat per cycle
with one read conflict and were not measured by the model.

=========================================================  ========  ===================  ===========
RREADY for the next cycle is high when                     Result    RREADY low per       Uses RVALID
                                                                     conflict (cycles)
=========================================================  ========  ===================  ===========
skid will hold fewer than two beats                        overflow  0                    no
skid will be empty                                         pass      2                    no
skid and input register will hold at most one beat         pass      1                    yes
skid will be empty, or hold one beat with RREADY low now   pass      1                    no
=========================================================  ========  ===================  ===========

The first row lowers RREADY only while the skid is full, which overflows the
skid (section 4.1). The last row is the rule settled.

2.2 Write Stage and Outstanding Count
-------------------------------------

The write stage takes the skid head whenever the skid holds a beat, and the beat
in the input register enters the skid tail. A beat taken from the input register
ahead of the skid head lands in another burst's place (section 4.2).

RLAST decrements the port's outstanding count at the write stage, whether the
beat is written or discarded. Counting RLAST at the pins lets a flush end while
beats of the abandoned frame still wait in the skid (section 4.5).

A grant tests the AR queue count at the start of the cycle, so a grant never
depends on ARREADY in the same cycle.

2.3 Frame Restart
-----------------

At a frame start every port enters a flush. A flushing port does not request,
its unpacker does not read, and every beat for it that reaches the write stage
is discarded and still counts its RLAST. In the cycle after the port's
outstanding count is zero, its write pointer, read pointer, stored count and
reserved count are set to zero and the flush ends. The port requests the first
burst of the new frame from the next cycle on.

The following points were decided with the models.

* The buffer is emptied by resetting its pointers and counts, not by draining.
  Waiting for the buffer to drain deadlocks, because the unpacker is held
  during the flush (section 4.6).
* The unpacker must not read during the flush. Otherwise it returns beats of
  the abandoned frame as the new frame's data (section 4.4).
* A grant in the same cycle as the frame start is allowed. Its burst belongs to
  the abandoned frame, counts as outstanding and is discarded on return.
* A frame start during a flush keeps the port flushing, and the flush ends when
  the outstanding count reaches zero as before.

2.4 Outstanding Limit
---------------------

With a 64-beat buffer, 16-beat bursts and four outstanding bursts, the
reservation alone keeps a port below the outstanding limit. Four bursts in
flight leave at least 49 beats reserved or stored, because the bursts of one ID
return in order, so fewer than 16 beats are free. The models show the same at
their size, where removing the limit leaves the state count unchanged. The
outstanding count is still needed for the end of the flush.

3 Results
=========

The runs of ``make model`` gave the results in the following table, with
rumur 2025.02.02, the verifier compiled with ``-O2 -mcx16`` and run on four
threads.

=================  ==========  =======  ===========  =======  ========
Model              State bits  States   Rules fired  Time     Result
=================  ==========  =======  ===========  =======  ========
read_messages      160         66,064   204,115      1 s      no error
read_pipeline      190         116,698  648,958      17 s     no error
=================  ==========  =======  ===========  =======  ========

About 13 s of the pipeline model's time is the frame completion check. Larger
sizes were run once by hand and are not part of ``make model``. Their results
are given in the following table.

=================================================  ==================  ======================
Change from the sizes in section 1.2               read_messages       read_pipeline
=================================================  ==================  ======================
4 bursts per frame, 3 frame starts before the end  200,146 states,     392,227 states,
                                                   4 s, no error       59 s, no error
3 ports                                            9,355,326 states,   stopped after 600 s
                                                   277 s, no error     without a result
=================================================  ==================  ======================

The pipeline model with three ports was not checked.

4 Counterexamples
=================

Each counterexample below was found with a rule other than the one settled, and
each is a directed testbench case. Beats are written as (port, burst, beat),
cycles are clk_core cycles counted from the first grant, and the sizes are those
of the models. In the testbench the same sequence applies with 16-beat bursts.
With the settled rules, each case must end with every beat of the new frame read
in order and no beat lost or duplicated.

4.1 Skid Overflow
-----------------

Found in the pipeline model with RREADY falling only while the skid is full.

1. Port 0 and port 1 are each granted bursts 0 and 1 in cycles 1 to 4.
2. The fabric returns the four beats of port 0 in cycles 4 to 7, and then the
   beats of port 1 in cycles 8 and 9. Port 0 then holds three beats.
3. The unpacker of port 0 reads in cycles 8, 9 and 10. In cycle 8 beat (0, 1, 1)
   is blocked and enters the skid. In cycle 9 it is blocked again, beat
   (1, 0, 0) queues behind it, and RREADY is still high. In cycle 10 the skid
   holds two beats, its head is blocked, and beat (1, 0, 1) from the input
   register has no place.

With the settled rule RREADY falls in cycle 9 and rises again once the skid
has drained, and beat (1, 0, 1) is accepted after that.

4.2 Input Register Ahead of the Skid
------------------------------------

Found in the pipeline model with the write stage taking the input register
before the skid head.

1. Port 0 is granted bursts 0 and 1 and both AR requests are accepted.
2. Beat (0, 0, 0) is written in cycle 5.
3. In cycle 6 the unpacker of port 0 reads, and beat (0, 0, 1) is blocked and
   enters the skid while beat (0, 1, 0) is accepted.
4. In cycle 7 beat (0, 1, 0) is written into the place reserved for (0, 0, 1).

4.3 Frame Restart Without a Flush
---------------------------------

Found in both models with the buffer emptied at the frame start and no flush.

1. Port 0 is granted burst 0 and the fabric accepts its AR request.
2. A frame start comes. Port 0 empties its buffer and starts the new frame at
   burst 0.
3. The fabric returns beat (0, 0, 0) of the abandoned frame, and it is written
   into the new frame's buffer.

The testbench case should also let the new frame's burst 0 be granted before
the old beats return, by holding RVALID low after the frame start. The old beat
then has the same ID, sequence number and place as the new one, so the two
frames must carry different data for the case to detect the fault.

4.4 Unpacker Read During a Flush
--------------------------------

Found in both models with the unpacker allowed to read while its port flushes.

1. Port 0 is granted burst 0, and beat (0, 0, 0) is written in cycle 5.
2. A frame start comes in cycle 5.
3. The unpacker of port 0 reads beat (0, 0, 0) of the abandoned frame in
   cycle 6 as the first beat of the new frame.

4.5 RLAST Counted at the Pins
-----------------------------

Found in the pipeline model with RLAST decrementing the outstanding count when
the beat is accepted at the pins.

1. Port 0 is granted bursts 0 and 1, and beats (0, 0, 0) and (0, 0, 1) are
   written in cycles 5 and 6.
2. In cycle 7 a frame start comes and the unpacker of port 0 reads. Beat
   (0, 1, 0) is blocked and enters the skid, and beat (0, 1, 1) is accepted
   with RLAST, which sets the outstanding count to zero.
3. In cycle 8 the skid head is discarded, beat (0, 1, 1) enters the skid, and
   the flush ends.
4. In cycle 9 beat (0, 1, 1) of the abandoned frame is written into the emptied
   buffer.

With the settled rule beat (0, 1, 1) is discarded in cycle 9 and the flush ends
in cycle 10.

4.6 Flush Waiting for the Buffer to Drain
-----------------------------------------

Found in both models with the flush ending only when the outstanding count is
zero and the buffer is empty.

1. Ports 0 and 1 each receive one whole burst, and none of its beats is read.
2. A frame start comes. Both ports flush with beats stored and the unpackers
   held.
3. No port can leave the flush, and no new frame is requested. The models
   report the deadlock once their second early frame start has been used.

5 Limits of the Models
======================

The models leave out the following, and none of it is checked by them.

* Ports beyond two and the design's sizes. The three-port pipeline model did
  not finish.
* Ranking by urgency and credit. Any requesting port may win a grant, and in
  the message model a grant may also be delayed.
* Addresses, line sequencing and the beat data. A frame is three bursts per
  port, and a beat is its tag.
* Unpacker internals. A read takes one whole beat in any cycle the model
  chooses.
* AXI handshake stability. The fabric chooses each cycle whether and which beat
  to offer, which includes every ordering a compliant fabric produces but does
  not keep an offered beat stable while RREADY is low. RRESP is not modelled.
* Core reset. The fabric is reset with clk_core, so a core reset returns the
  whole read path to the models' start state.
* Read port clock gating.
* A frame start that reaches the ports in different cycles. Both models apply
  it to every port at once.
* More than two frame starts before every port has finished its frame.
* Fair scheduling. Frame completion is checked as reachable from every state,
  not as reached under every schedule.

In the message model the skid, the R input register and the read conflict are
abstracted, because a beat is written or discarded in the step that returns it.
