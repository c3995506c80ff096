Pumori-DPDA interface
=====================

Pumori-DPDA is controlled entirely over its packet link. You write its
configuration registers, arm a capture, start an update and read back the
coefficients, all as packets of 64-bit words on ``fabric_clk``. The capture
streams arrive on ``compute_clk`` from the abutting datapath. This document
gives everything that you see at the ports, fully enough to verify the block
from it. The algorithm and number formats are in the plan. It covers
releases 1.0 to 1.4 and says where they differ. Release 1.1 adds read-back of
the configuration registers (READ select 12), and release 1.2 keeps every
reply and event packet across a fabric reset. Release 1.3 changes only the
power grid, so it behaves as release 1.2. Release 1.4 takes the fabric reset
at ``fabric_clk`` edges, so that the port and the block agree on every word
at every phase of the reset (section Packets across a fabric reset).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``compute_clk``
     - in
     - 1
     - 
     - west
     - Compute clock, 740.7 ps
   * - ``compute_rst_n``
     - in
     - 1
     - async
     - west
     - Compute reset, active low
   * - ``fabric_clk``
     - in
     - 1
     - 
     - south
     - Fabric clock, 2 ns, asynchronous to ``compute_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - south
     - Fabric reset, active low
   * - ``cap_fb_valid``
     - in
     - 1
     - compute
     - west
     - PA feedback sample valid
   * - ``cap_fb_data``
     - in
     - 32
     - compute
     - west
     - PA feedback sample, I in bits 15:0, Q in bits 31:16
   * - ``cap_pd_valid``
     - in
     - 1
     - compute
     - west
     - Predistorter output sample valid
   * - ``cap_pd_data``
     - in
     - 32
     - compute
     - west
     - Predistorter output sample, I in bits 15:0, Q in bits 31:16
   * - ``link_in_valid``
     - in
     - 1
     - fabric
     - south
     - Inbound word valid
   * - ``link_in_data``
     - in
     - 64
     - fabric
     - south
     - Inbound word
   * - ``link_in_ready``
     - out
     - 1
     - fabric
     - south
     - Inbound word accepted when valid and ready are both high
   * - ``link_out_valid``
     - out
     - 1
     - fabric
     - south
     - Outbound word valid
   * - ``link_out_data``
     - out
     - 64
     - fabric
     - south
     - Outbound word
   * - ``link_out_ready``
     - in
     - 1
     - fabric
     - south
     - Outbound word taken when valid and ready are both high
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - Scan shift enable, held low in functional operation
   * - ``scan_in``
     - in
     - 16
     - 
     - south
     - Scan chain inputs, chains 0 to 14 on ``compute_clk``, chain 15 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 16
     - 
     - south
     - Scan chain outputs

Samples are two's complement. Every port is sampled or driven on the rising
edge of its clock. Once ``link_out_valid`` is high it stays high, with the word
unchanged, until the word is taken. ``link_in_ready`` can fall and rise at any
time, and a word is accepted only in a cycle with both ``link_in_valid`` and
``link_in_ready`` high.

The block is built with ``LANES`` correlator lanes, three in this release.
The package ``dpda_params`` sets the default, which the testbench reads too.
The parameter changes only the update time.

Packets
-------

Every packet is a header word followed by ``LEN`` payload words. The header
holds the opcode in bits 63:56, ``LEN`` in bits 55:48 and an argument in bits
47:0. Words of one packet need not be back to back.

Inbound packets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - LEN
     - Argument and payload
     - Action
   * - 0x01
     - WRITE
     - 0 to 255
     - Each payload word writes one register: address in bits 63:48, value
       in bits 31:0
     - Writes registers. No reply.
   * - 0x02
     - CAPTURE
     - 0
     - none
     - Arms a capture. CAPTURE_DONE follows when it completes.
   * - 0x03
     - UPDATE
     - 0
     - none
     - Starts an update. COEFFS and UPDATE_DONE follow, or PIVOT_ERROR.
   * - 0x04
     - READ
     - 0
     - Select in bits 47:40, word address in bits 15:0
     - Replies with READ_DATA.
   * - 0x05
     - STATUS
     - 0
     - none
     - Replies with STATUS_REPLY.

Any other opcode is answered with BAD_COMMAND. The block always takes ``LEN``
payload words after a header, whatever the opcode, and ignores payload words
that the opcode does not use. A WRITE to an address that is not in the
register table is ignored.

Outbound packets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - LEN
     - Argument and payload
   * - 0x81
     - STATUS
     - 0
     - Event code in bits 47:40, flags in bits 39:32, pivot index in bits
       31:24, update cycles in bits 23:0
   * - 0x82
     - COEFFS
     - 32
     - Argument zero. Payload word i holds coefficient i, real part in bits
       31:0 and imaginary part in bits 63:32, both FP32.
   * - 0x83
     - READ_DATA
     - 2
     - Argument echoes the READ argument. Payload word 0 holds bits 63:0 of
       the word read, word 1 holds bits 127:64, with bits beyond its width
       zero.

Coefficient i multiplies basis function i = 8b + m, branch b (order 2b + 1)
delayed by m samples.

.. list-table:: Status events
   :header-rows: 1

   * - Code
     - Event
     - Sent
   * - 0x00
     - STATUS_REPLY
     - in reply to STATUS
   * - 0x01
     - CAPTURE_DONE
     - when a capture has stored 2,048 samples of both streams
   * - 0x02
     - UPDATE_DONE
     - right after the COEFFS packet of a successful update
   * - 0x03
     - PIVOT_ERROR
     - when an update stops at a bad pivot
   * - 0x04
     - BUSY
     - in reply to a CAPTURE, UPDATE or READ that is refused because the
       block is busy
   * - 0x05
     - NO_CAPTURE
     - in reply to an UPDATE when no complete capture is stored
   * - 0x06
     - BAD_COMMAND
     - in reply to an unknown opcode
   * - 0x07
     - ABORTED
     - after an outbound packet that a compute reset cut short

The update-cycle field is the length of the update in ``compute_clk`` cycles
for UPDATE_DONE and PIVOT_ERROR, and zero otherwise. The pivot index is the
column at which the factorization stopped for PIVOT_ERROR, and zero otherwise.

.. list-table:: Status flags (bits 39:32)
   :header-rows: 1

   * - Bit
     - Flag
     - Set
   * - 0
     - capture running
     - from CAPTURE until CAPTURE_DONE is queued
   * - 1
     - capture stored
     - from CAPTURE_DONE until the next CAPTURE or compute reset
   * - 2
     - update running
     - from UPDATE until its result is queued
   * - 3
     - coefficients valid
     - from a successful update until the next UPDATE or compute reset
   * - 4
     - coefficients unsent
     - while a COEFFS packet is queued or partly sent, and from release 1.2
       until its UPDATE_DONE has been taken at the port

A STATUS_REPLY or another reply carries the flags as they stand when the
reply is queued. An event packet carries them as they stand right after its
event has taken effect, so CAPTURE_DONE shows capture running clear and
capture stored set, UPDATE_DONE shows update running clear with coefficients
valid and coefficients unsent set, and PIVOT_ERROR shows update running,
coefficients valid and coefficients unsent clear. ABORTED carries zero flags.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x0000
     - SKIP_FB
     - 15:0
     - 0
     - Valid feedback samples dropped after CAPTURE before storing
   * - 0x0001
     - SKIP_PD
     - 15:0
     - 0
     - Valid predistorter samples dropped after CAPTURE before storing
   * - 0x0002
     - LAMBDA
     - 31:0
     - 0
     - Regularization, FP32, added to every diagonal entry

Registers sit in the compute domain and are reset by ``compute_rst_n``. A
capture takes SKIP_FB and SKIP_PD when it is armed, and an update takes LAMBDA
when it starts, so a WRITE while either runs changes only the next one.

From release 1.1 you can read the registers back with READ select 12, as
given under Memory read path. Release 1.0 cannot read them back, and it
returns zero data for select 12 as for any select above 11.

Capture
-------

After CAPTURE the capture is armed within 20 ns of its header being accepted
on the link, or within 13 ns of the release of the last held command ahead of
it or of the CAPTURE itself (section Requests that meet), whichever is later.
Both streams start counting in the first cycle after that in which
``cap_fb_valid`` is high. From that cycle on, the block drops the first
SKIP_FB samples with ``cap_fb_valid`` high and stores the next 2,048 at
addresses 0 to 2047 of the feedback memory, and it drops the first SKIP_PD
samples with ``cap_pd_valid`` high and stores the next 2,048 in the
predistorter memory. A predistorter sample in the starting cycle
counts, and one before it does not.

The pairing of the two stored streams therefore depends only on the skip
counts and on the timing of the predistorter stream against the feedback
stream, and not on when the command arrives. For example, with each stream
valid one cycle in three and predistorter sample k one cycle after feedback
sample k, skip counts of zero store feedback k with predistorter k at every
phase of the command. With predistorter sample k one cycle before feedback
sample k instead, the same counts store feedback k with predistorter k + 1,
and SKIP_FB one above SKIP_PD pairs them again. Samples are not stored outside
a capture, and never while the compute domain is in reset.

CAPTURE_DONE is queued at the second ``compute_clk`` edge after the edge that
samples the last stored sample of the later stream. From release 1.2, if the
CAPTURE_DONE of an earlier capture has not been taken by then, it is queued
within 4.3 ns of the ``fabric_clk`` edge at which the port takes that one.

Update
------

An update reads the stored capture and does not change it, so you can run
several updates on one capture. It forms the basis, the correlations, the
Gram matrix and the right-hand side, adds LAMBDA to the diagonal, factors the
matrix and solves for the coefficients, as the plan gives bit for bit. On
success it sends COEFFS and then UPDATE_DONE. If a pivot is bad it stops
there, sends PIVOT_ERROR, and leaves the previous coefficients in place, with
the coefficients-valid flag clear.

The update length is counted from the ``compute_clk`` cycle in which the
command is accepted to the cycle in which the coefficients and the status are
final. It is at most 22,000 + 336,000 / ``LANES`` cycles, which is 64,000 with
eight lanes.

Requests that meet
------------------

The compute domain takes one command at a time, in arrival order. A command
that needs a reply is held, and the link behind it stalls, until its reply
can be queued. From release 1.2 the block keeps a reply until its last word
has been taken at the port, so the next reply can be queued only then. With
``link_out_ready`` held low, the link therefore stalls behind the second
command that needs a reply, where releases 1.0 and 1.1 took replies until
the outbound path held eleven words. For the same reason back-to-back READs
get one reply every nine ``fabric_clk`` cycles with the link taking every
word, where releases 1.0 and 1.1 give one every three, which fills the link
(bench run ``resync``, 48 READs).

A CAPTURE, UPDATE or READ that would be refused with BUSY needs the reply
slot as well, so it is held in the same way. A held command is judged again
in every ``compute_clk`` cycle, and it runs without a reply as soon as it no
longer needs one. A CAPTURE held behind a reply therefore goes ahead without
BUSY once the capture before it has queued its CAPTURE_DONE. From release
1.2 a held command is released at the ``fabric_clk`` edge at which the port
takes the last word of the packet that it waits for (the reply before it, or
UPDATE_DONE for a READ), or when it goes ahead without a reply, if that comes
first.

.. list-table::
   :header-rows: 1

   * - Request
     - While
     - Outcome
   * - CAPTURE
     - a capture or an update runs
     - BUSY, nothing changes
   * - UPDATE
     - a capture or an update runs, or coefficients are unsent
     - BUSY, nothing changes
   * - UPDATE
     - no capture is stored
     - NO_CAPTURE
   * - READ, any select but 12
     - a capture or an update runs
     - BUSY
   * - READ, select 12
     - a capture or an update runs
     - served (release 1.0 answers BUSY)
   * - READ
     - coefficients are unsent
     - served, after the COEFFS packet
   * - READ, select 12
     - WRITEs before and after it in the link
     - returns each register as the WRITEs before it left it, unchanged by
       any WRITE after it
   * - WRITE
     - a capture or an update runs
     - taken, used by the next capture or update
   * - STATUS
     - any time
     - served
   * - ``cap_*_valid``
     - no capture runs
     - ignored

Where a row with BUSY applies, BUSY is the outcome.

A command with ``LEN`` above zero acts on its header and skips its payload.
A READ with a select above 12 returns zero data, and neither it nor a READ
with select 12 touches a memory. The READ argument, bits 47:0, is echoed in
full. A capture or an update counts as running until its event packet is
queued, so further commands of its kind are refused with BUSY until then.

Outbound packets are never interleaved. COEFFS is followed directly by its
UPDATE_DONE, except at a compute reset (section Resets). Between other
packets that wait at the same time the order is free, and replies keep the
order of their commands.

From release 1.2 a reply's header is on ``link_out`` within 28 ns of its
command's header being accepted, or of the release of the last held command
ahead of it or of the command itself, whichever is later. Add 2 ns for every
``fabric_clk`` cycle in which the port holds another word meanwhile, whether
it is taken or waits for ``link_out_ready``. For every fabric reset
meanwhile, add the time from edge c to 21 ns after edge o (section Packets
across a fabric reset), because the block sends its kept packets again from
the start.

Memory read path
----------------

READ returns one word of an internal memory or, from release 1.1, one
configuration register. It is meant for test and bring-up.

.. list-table::
   :header-rows: 1

   * - Select
     - Memory
     - Words
     - Width
     - Contents
   * - 0
     - feedback
     - 2048
     - 39
     - branch 0 (order 1), u0(n) at address n
   * - 1
     - predistorter output
     - 2048
     - 39
     - t(n) at address n
   * - 2 to 4
     - basis
     - 2048
     - 39
     - branches 1 to 3 (orders 3, 5, 7) after an update
   * - 5
     - correlations
     - 256
     - 128
     - correlation k at address k, for k = 0 to 153
   * - 6 to 9
     - matrix banks 0 to 3
     - 256
     - 64
     - the factored matrix and the vectors, as below
   * - 10, 11
     - head and tail copies
     - 128
     - 64
     - word 8b + i, for i = 0 to 6, holds u_b(i) in bits 31:0 and
       u_b(2041 + i) in bits 63:32
   * - 12
     - registers, release 1.1
     - 3
     - 32
     - word 0 holds SKIP_FB in bits 15:0, word 1 SKIP_PD in bits 15:0, word
       2 LAMBDA in bits 31:0

Stream words hold the sample in bits 31:0 and zero in bits 38:32. A
correlation word holds the real part in bits 47:0 and the imaginary part in
bits 95:48, both 48-bit two's complement, and zero in bits 127:96. The order
of correlations is given in the plan. Addresses beyond the table read
unspecified data, and so does a memory before the step that writes it.
Words 8b + 7 and 32 to 127 of the head and tail copies are never written, so
they read unspecified data too. For select 12 every other bit of the 128
reads zero, and so does every other word address.

After a successful update matrix bank i mod 4 holds, for row i:

.. list-table::
   :header-rows: 1

   * - Address
     - Word
   * - 32 (i div 4) + j, j < i
     - L[i][j]
   * - 32 (i div 4) + i
     - D[i] in bits 31:0, zero in bits 63:32
   * - 8 + (i div 4)
     - right-hand side r[i]
   * - 16 + (i div 4)
     - coefficient c[i]
   * - 24 + (i div 4)
     - pivot reciprocal s[i] from the plan's reciprocal unit in bits 31:0,
       zero in bits 63:32

Complex words hold the real part in bits 31:0 and the imaginary part in bits
63:32. After a PIVOT_ERROR the bank contents are unspecified except for the
coefficients, which are unchanged.

Resets
------

Both resets must be held low for at least 16 ns, with both clocks running.
They can be applied alone or together, in any order. ``compute_rst_n`` acts
at once in the compute domain. The fabric domain sees ``fabric_rst_n``, and
each domain sees the other's pin, through a two-flop synchronizer, within
three of its own clock cycles on assertion as on release, so that logic that
keeps running never sees a reset change between two of its clock edges. For
the same reason ``link_in_ready``, ``link_out_valid`` and ``link_out_data``
change only just after a ``fabric_clk`` edge. In releases 1.0 to 1.3
``fabric_rst_n`` acts at once in the fabric domain and drops
``link_in_ready`` and ``link_out_valid`` at once.

The link closes within three ``fabric_clk`` cycles of either reset falling:
``link_in_ready`` goes low, and nothing that was in the link FIFOs is
delivered. Each side clears its end of the FIFOs only after the other side
has closed, and it reopens only after the other side has cleared, so a word
that is left over from before the reset never appears as a new one. The link
reopens at most 16 ``fabric_clk`` cycles after the later reset rises.

.. list-table::
   :header-rows: 1

   * - In flight
     - ``compute_rst_n`` alone
     - ``fabric_rst_n`` alone
   * - capture
     - abandoned, no capture stored
     - continues
   * - update
     - abandoned, coefficients invalid
     - continues, and its packets are sent once the link reopens
   * - inbound packet
     - words already accepted, and those accepted until the link closes, are
       lost, and the rest of the packet is dropped when it arrives
     - lost, and the block expects a header once the link reopens. A cut
       WRITE leaves part of its payload written, as given below, so send
       the whole WRITE again
   * - outbound packet
     - the word on the port, and those that reach it until the link closes,
       are sent unchanged. A packet cut short is finished with zero words
       and followed by ABORTED, and a packet all of whose words reached the
       port is not cut and gets no ABORTED. COEFFS counts as a packet of its
       own here, so a cut COEFFS is followed by ABORTED alone, and a whole
       COEFFS by its UPDATE_DONE only if that word reached the port before
       the link closed, otherwise by nothing
     - from release 1.2 kept, and sent whole once the link reopens unless
       every word of it was taken before the reset, as given below. Releases
       1.0 and 1.1 abandon it and start the next packet with a header, and
       drop a COEFFS packet with its UPDATE_DONE
   * - registers
     - reset
     - kept

``link_in_ready`` and ``link_out_valid`` are low from just after edge c of a
fabric reset (section Packets across a fabric reset) until the link reopens.
From release 1.4, at power-up the port shows the random state of its
registers until edge c, so ``link_out_valid`` and ``link_in_ready`` can be high with any word on
``link_out_data``, and a four-state simulation shows them unknown. Ignore
``link_out`` and send nothing on ``link_in`` until the link first opens,
when ``link_in_ready`` rises after both resets have risen.
A compute reset that
cuts an outbound packet causes exactly one ABORTED packet. A packet has
started once its header is on the port. A packet that was queued but not
started when the link closed for a compute reset is lost without ABORTED, and
one queued but not started when a fabric reset came is sent after the link
reopens.
A compute reset leaves the memories as they were, so READ returns the
stored words afterwards, but the capture-stored and coefficients-valid
flags are clear.

Packets across a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 no outbound packet is lost or sent twice across a fabric
reset, at any phase of the reset against the clocks. A word is taken at an
edge when ``link_out_valid`` and ``link_out_ready`` are both high at that
edge, and accepted when ``link_in_valid`` and ``link_in_ready`` are. The
port closes at edge c, the second ``fabric_clk`` edge at which the block's
synchronizer holds ``fabric_rst_n`` low. Edge c is the last edge at which a
word can be taken or accepted, and ``link_in_ready`` and ``link_out_valid``
are low from just after it. Let edge r be the first rising edge of
``fabric_clk`` at which the pin is low. Edge c is then edge r + 1, or edge
r + 2 when the pin falls less than 0.55 ns before edge r, or edge r when it
falls less than 0.15 ns after edge r - 1, because the pin's path to the
synchronizer may take up to 0.6 ns and the synchronizer's clock arrives 0.07
to 0.15 ns after the clock pin's edge. Edge c comes 1.9 to 4.6 ns after the
fall.

* A packet all of whose words were taken at edges up to c is not sent
  again.
* Every other packet that the block had queued, whether not started or cut,
  is sent whole, exactly once, after the link reopens. Its words are those it
  would have had without the reset, flags included.

This holds for every reply (STATUS_REPLY, READ_DATA, BUSY, NO_CAPTURE and
BAD_COMMAND), for CAPTURE_DONE and PIVOT_ERROR, and for COEFFS with its
UPDATE_DONE, which count as one packet that ends with UPDATE_DONE. Until
UPDATE_DONE has been taken, coefficients unsent stays set, the coefficients
stay in their memories, UPDATE is refused with BUSY and a READ waits.
Releases 1.2 and 1.3 close the port as the pin falls, which the port can
show after an edge at which the block has already seen it, so they can send
a packet again whose last word was taken at edge r.

After the link reopens, replies leave in the order of their commands, COEFFS
is followed directly by its UPDATE_DONE, and other packets that wait at the
same time leave in any order. Releases 1.0 and 1.1 lose the packets whose
words had reached the outbound link FIFO.

A command that ran is dated by the edge at which its header was accepted.
A command that did not run is lost, so send it again.

.. list-table::
   :header-rows: 1

   * - Header accepted at
     - Command ran
   * - edge c - 5 or earlier
     - yes, unless it or a command ahead of it may still have been held
   * - edge c - 4 or c - 3
     - either
   * - edge c - 2, c - 1 or c
     - no

A command that gets a reply is held while the reply before it waits, and
from release 1.2 that reply waits until its last word has been taken. A READ
waits in the same way for a COEFFS packet and its UPDATE_DONE. For such a
command, by the edge at which the last word of the packet it waits for was
taken:

.. list-table::
   :header-rows: 1

   * - Last word of the reply before it, or of UPDATE_DONE for a READ, taken at
     - Command held at the reset
   * - edge c - 5 or earlier, or no such packet waiting
     - no
   * - edge c - 4 to c - 1
     - either
   * - edge c, or not taken
     - yes, and it did not run

A command whose own reply header was on ``link_out`` (``link_out_valid``
high) at edge c or earlier was not held either. The commands behind a
command that may have been held may have run up to the last header accepted
at edge c - 3, and none of them ran if it was held. A command that ran and gets a reply has that reply sent exactly once,
before the reset or after the link reopens, so from release 1.2 the replies
tell you which of these commands ran.

Where the two resets overlap, a compute reset decides. Let edge o be the
first ``fabric_clk`` edge after the fabric reset at which ``link_in_ready``
is high, the edge at which the link reopens. If ``compute_rst_n`` falls
before edge o, every packet waiting to be sent again is cancelled, as a
compute reset cancels a queued packet: none of its words appears, and no
ABORTED is sent for it. If ``compute_rst_n`` falls at edge o or later, the
rules for a compute reset alone apply to the packets then being sent or
waiting. If ``compute_rst_n`` falls first, the rules for a compute reset
apply to every packet queued then, and a fabric reset that follows may cut
the zero words and ABORTED short.

Cut WRITE
~~~~~~~~~

A WRITE cut by ``fabric_rst_n`` leaves the first k of its payload words
written, for some k, because the words are written in order. Edge c and the
accepted words are as in the section before.

.. list-table::
   :header-rows: 1

   * - Payload word accepted at
     - Written
   * - edge c - 5 or earlier
     - yes, unless a command ahead of it may still be held
   * - edge c - 4 or c - 3
     - either
   * - edge c - 2, c - 1 or c
     - no

The words behind a held command (section Requests that meet) wait with it.
A command that gets a reply (STATUS, READ, an unknown opcode, or a CAPTURE
or UPDATE refused with BUSY or NO_CAPTURE) may still have been held if its
reply header had not been on ``link_out`` (``link_out_valid`` high) at a
``fabric_clk`` edge up to edge c. The WRITE behind it can then be written
up to any point, from none of its words to the last one accepted at edge
c - 3. From release 1.2 it is written not at all if the command ahead of it
was held, as the section before gives. Replies keep the order of their
commands, so only the last command ahead of the WRITE that gets a reply
needs checking.

Scan
----

With ``scan_en`` high every register except the flops of the reset and link
synchronizers shifts, no memory is accessed and every clock gate is open.
Releases 1.0 and 1.1 keep 44 synchronizer flops out of the chains, and
releases 1.2 to 1.4 keep 48, because the count of packets taken at the port
crosses through a 2-bit synchronizer of its own. Chains 0 to 14 run on
``compute_clk`` and chain 15 on ``fabric_clk``, with the chain lengths given
in the integration notes. Scan chains end on plain registers, never on a
synchronizer. From release 1.4 the switch of ``scan_en`` between shift and
capture is timed against its budget (integration notes, section Port
timing).
