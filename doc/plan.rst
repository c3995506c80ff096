Pumori-DPDA plan
================

Pumori-DPDA computes new predistorter coefficients for one transmit chain of
a radio unit. It captures 2,048 aligned samples of PA feedback and
predistorter output, forms a memory-polynomial basis of four odd orders
(1, 3, 5, 7) by eight taps, builds the 32 x 32 complex Hermitian Gram matrix
and its 32-entry right-hand side, adds a regularization to the diagonal,
factors the matrix as L D L^H and solves for 32 complex coefficients. It is
one flat ASAP7 macro with twelve SRAMs, closed at 1.35 GHz. The chip carries
four copies, one beside each transmit chain.

This document is the specification. The ports, packets and registers are in
the interface document. The C model in tests/model/ follows this document bit for
bit, and the testbench checks the RTL against the model's results.

Algorithm
---------

Let x(n) be the stored feedback sample and t(n) the stored predistorter
output, n = 0 to 2047. Branch b (b = 0 to 3, order 2b + 1) is u_b(n), with
u_0(n) = x(n). Basis function i = 8b + m is u_b(n - m), m = 0 to 7. The
regression window is n = 7 to 2047 (2,041 terms), so every tap is defined.

Gram entry G[(a,p),(b,q)] is the sum over the window of
conj(u_a(n - p)) u_b(n - q), and right-hand-side entry r[(a,m)] is the sum
over the window of conj(u_a(n - m)) t(n).

Basis
~~~~~

All values are 16-bit I and Q. rnd(v, s) divides v by 2^s and rounds to
nearest with ties away from zero, so for v >= 0 it is (v + 2^(s-1)) >> s and
for v < 0 it is -((-v + 2^(s-1)) >> s). sat16 clips to -32768 to 32767.

.. code-block:: none

   p(n)       = I(n)^2 + Q(n)^2                  of u_0, unsigned 32-bit
   g(n)       = min(32767, rnd(p(n), 16))
   u_b+1.I(n) = sat16(rnd(u_b.I(n) * g(n), 14))  for b = 0, 1, 2
   u_b+1.Q(n) = sat16(rnd(u_b.Q(n) * g(n), 14))

g is |x|^2 / 2 in Q15, so each branch is the one below it times |x|^2 with
full scale at 2^15. Both clips are reached by full-scale samples: g clips
only when I = Q = -32768, and a branch clips whenever its value would exceed
the 16-bit range.

Correlations
~~~~~~~~~~~~

A base lag correlation is the entry at the head of a diagonal,
R_ab(d) = G[(a,d),(b,0)], the sum over n = 7 to 2047 of
conj(u_a(n - d)) u_b(n). The right-hand side is the same sum with t(n) in
place of u_b(n). All sums are exact in 48-bit two's complement, real and
imaginary parts apart. A product is at most 2^31 in magnitude, and 2,041 of
them need 43 bits.

The 154 correlations are grouped by their delayed stream A = u_a. Correlation
address k runs through the groups a = 0 to 3 in turn. Within group a, it
runs through B = u_0 to u_3, with lags d = 0 to 7 for b >= a and d = 1 to 7
for b < a, and then through the right-hand side (B = t) with lags 0 to 7.
Groups 0 to 3 hold 40, 39, 38 and 37 jobs, at addresses 0 to 39, 40 to 78,
79 to 116 and 117 to 153.

Fill
~~~~

Down a diagonal the entries follow from the head by adding the product of the
two head samples that enter the window and removing the two tail samples that
leave it:

.. code-block:: none

   G[(a,d+j),(b,j)] = G[(a,d+j-1),(b,j-1)]
                      + conj(u_a(7-d-j)) u_b(7-j)
                      - conj(u_a(2048-d-j)) u_b(2048-j)       j = 1 .. 7-d

The recursion is exact in 48 bits. Head sample i and tail sample 2041 + i of
one branch are always used together, so one 64-bit word holds both.

Correlation R_ab(d) with b > a is the head of an upper diagonal. The fill unit
walks it the same way and stores the conjugate of each entry at the mirrored
lower position. The conjugate is taken on the 48-bit integer, before the
conversion, so an imaginary part of zero is stored as +0. Each of the 528 lower-triangle entries is written exactly
once, and so is each of the 32 right-hand-side entries.

An entry is converted to FP32 as v x 2^-30, where v is the 48-bit integer
rounded to 24 significant bits, to nearest with ties to even. Zero converts to
+0. The real and imaginary parts are converted apart.

FP32 arithmetic
~~~~~~~~~~~~~~~

Solver operations are IEEE 754 single-precision adds, subtracts and
multiplies, each rounded to nearest with ties to even, never fused, with
these rules:

* A subnormal input is taken as a zero of its sign.
* A result whose magnitude, after rounding with an unbounded exponent, is
  below 2^-126 is replaced by a zero of its sign.
* A result whose magnitude after rounding is 2^128 or more is an infinity of
  its sign.
* An exact zero sum is +0, except that (-0) + (-0) is -0. A subtraction
  a - b is the sum a + (-b).
* Any NaN input, infinity minus infinity and zero times infinity give the NaN
  0x7FC00000.

Solver
~~~~~~

The solver works in place on the lower triangle A, with A[i][j] complex for
j < i and only the real part kept on the diagonal. Every operation below is one
FP32 operation, in the order written.

.. code-block:: none

   for i in 0..31:          A[i][i] = A[i][i] + LAMBDA
   for k in 0..31:
       d = A[k][k]
       stop with PIVOT_ERROR k unless d > 0 and d is finite
       s = recip(d);  D[k] = d
       for i in k+1..31:    v[i] = A[i][k]
                            L[i][k].re = v[i].re * s;  L[i][k].im = v[i].im * s
       for j in k+1..31, for i in j..31:
           pr = (L[i][k].re * v[j].re) + (L[i][k].im * v[j].im)
           pi = (L[i][k].im * v[j].re) - (L[i][k].re * v[j].im)
           A[i][j].re = A[i][j].re - pr
           A[i][j].im = A[i][j].im - pi          (not for i = j)

   y = r
   for k in 0..31, for i in k+1..31:
       qr = (L[i][k].re * y[k].re) - (L[i][k].im * y[k].im)
       qi = (L[i][k].re * y[k].im) + (L[i][k].im * y[k].re)
       y[i].re = y[i].re - qr;  y[i].im = y[i].im - qi
   for i in 0..31:          c[i] = (y[i].re * s[i], y[i].im * s[i])
   for k in 31..0, for i in 0..k-1:
       qr = (L[k][i].re * c[k].re) + (L[k][i].im * c[k].im)
       qi = (L[k][i].re * c[k].im) - (L[k][i].im * c[k].re)
       c[i].re = c[i].re - qr;  c[i].im = c[i].im - qi

Here s[i] is the value s of column i, the reciprocal of its pivot. Each element takes its
updates in increasing k during the factorization and forward substitution,
and in decreasing k during the back substitution. Any schedule that keeps
that order per element gives the same bits.

The reciprocal starts from a seed table and takes two Newton steps. For
d = 1.f x 2^E, with f the 23-bit fraction, the table index is t = f[22:16]
and the table entry is

.. code-block:: none

   T[t] = floor((262144 + (257 + 2t)) / (2 (257 + 2t))) - 256

which rounds 256 (2 / (1 + (t + 0.5) / 128) - 1) to the nearest integer. The
seed is (1 + T[t] / 256) x 2^(-E-1), built as an exponent field of 253 minus
d's exponent field and a fraction of T[t] followed by 15 zeros. If that
exponent field would be below 1, the seed is +0. Each Newton step computes
e = d * x, then h = 2 - e, then x = x * h.

The result is not always the correctly rounded reciprocal. Over every
fraction it is exact for 59% of values and at most 2 ulp off for the rest.
A pivot of 2^126 or more gets a reciprocal of +0, because its seed falls
below the normal range, and so do the 254 largest pivots below 2^126 (from
0x7E7FFF02), because the first step does. Such a pivot passes the pivot
test and gives zero coefficients. It needs a LAMBDA of that size, because a
converted Gram entry stays below 2^13.

A pivot that is zero, negative, infinite or NaN stops the update. The
coefficients then keep their previous values, PIVOT_ERROR reports the column,
and the coefficients-valid flag is cleared.

Update sequence
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Work
     - Cycles, 8 lanes
   * - 1
     - basis generator
     - reads the feedback memory once, writes branches 1 to 3, then copies
       the heads and tails of all four branches into both head and tail
       memories
     - about 2,150
   * - 2
     - correlator lanes
     - 20 passes over the window, each one delayed stream A and up to eight
       (B, lag) jobs
     - about 20 x 2,075
   * - 3
     - fill unit
     - walks every diagonal, one entry a cycle, converts to FP32, writes the
       lower triangle and the right-hand side
     - about 800
   * - 4
     - LDL solver
     - regularization, factorization, forward substitution, scaling, back
       substitution
     - about 9,500, derived below
   * - 5
     - control
     - queues COEFFS and UPDATE_DONE
     - not counted

The bound for L lanes is 22,000 + 336,000 / L cycles, 64,000 at eight lanes.

Pass schedule
~~~~~~~~~~~~~

A pass takes up to L consecutive jobs of one group, so the pass count is the
sum over the four groups of ceil(jobs / L).

.. list-table::
   :header-rows: 1

   * - Lanes
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Passes
     - 53
     - 40
     - 32
     - 28
     - 24
     - 20
     - 20
     - 16
   * - Estimate (cycles)
     - 122,000
     - 95,300
     - 78,700
     - 70,400
     - 62,100
     - 53,900
     - 53,900
     - 45,600
   * - Bound (cycles)
     - 134,000
     - 106,000
     - 89,200
     - 78,000
     - 70,000
     - 64,000
     - 59,333
     - 55,600

The estimate is 12,450 cycles outside the passes plus 2,070 a pass. L
consecutive jobs span at most two B streams for L up to 8 and three above,
so a pass reads A and at most three B streams at one address, and a per-pass
table gives each lane its B select and lag.

A lane computes conj(A(n - d)) B(n) with one complex 16 x 16 multiply and two
48-bit accumulators, cleared at pass start. The lag delay line holds A(n) to
A(n - 7) and is shared by all lanes. Lanes without a job in a pass have their
multipliers and accumulators clock-gated. Sums leave through an unload shift
chain at pass end, overlapped with the next pass, on the ungated clock.

Solver cycles
~~~~~~~~~~~~~

The solver has one pipelined complex multiply-subtract datapath and a
reciprocal unit, and issues one element a cycle. The factorization issues
5,456 updates and 496 scalings, the forward substitution 496 updates, the
scaling 32 and the back substitution 496, 6,976 in all. Each column waits for
its pivot reciprocal (about 30 cycles) and for the pipeline to drain (about
15 cycles) before the next column, about 2,400 cycles over the three sweeps,
and the regularization takes about 50. That gives about 9,500 cycles.

The pivot column (v and L) and the vectors y and c are held in registers, so
the banks see at most one streamed read and one write a cycle. A read that
would meet the write in the same bank waits one cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Count
     - Macro
     - Contents
     - Written by
     - Read by
   * - 5
     - fakeram7_2048x39
     - feedback (u_0), predistorter output (t), branches u_1 to u_3
     - capture writer, basis generator
     - basis generator, lanes, read path
   * - 1
     - fakeram_256x128
     - 154 correlations
     - lanes
     - fill unit, read path
   * - 4
     - fakeram_256x64
     - matrix banks: A (then L and D), r, c and pivot reciprocals
     - fill unit, solver
     - solver, control, read path
   * - 2
     - fakeram7_128x64
     - identical copies of the 28 head and tail words
     - basis generator
     - fill unit, read path

The memory maps are in the interface document, section Memory read path. Every macro is single-port with a
one-cycle read. Its read data are valid only in the cycle after an enabled
access. The project's behavioural models (tests/models/) replace the word on
a write, return the old word on a read during a write and give X in a cycle
without an access. Each macro sits behind a wrapper that forces its chip
enable and write enable low while ``scan_en`` is high.

Clocks, resets and modes
------------------------

``compute_clk`` (740.7 ps) runs everything but the link interface.
``fabric_clk`` (2 ns) runs the link, the packet framing and one side of two
asynchronous FIFOs of eight 64-bit words, with Gray-coded pointers through
two-flop synchronizers. The clocks are asynchronous.

``compute_rst_n`` is synchronized in the compute domain by an
asynchronous-assert, synchronous-release synchronizer, so it resets that
domain at once. Every other path from a reset pin goes through a plain
two-flop synchronizer on assertion as well as release: ``fabric_rst_n`` into
the fabric domain, and each pin into the other domain, whose logic keeps
running. A reset that entered running logic between its clock edges could
close ``link_in_ready`` after the sender had sampled it high, upset the
compute side's command decoder in mid-word, or reach the count of packets
taken at the port before the clock edge while it reached ``link_out_valid``
only after it, so that the two ends no longer agreed on the words
transferred. The link port, the taken count and the inbound FIFO's write
therefore all read the fabric synchronizer's output, a register. This
departs from the architecture's first plan, which synchronized each pin in
both domains with an asynchronous clear, and releases 1.0 to 1.3 still
cleared the fabric domain at once.

Either pin closes the link within three cycles of the clock on the far side.
Each side has a ready flag that it drops as it closes. A side clears its own
end of both FIFOs while it sees the other flag low, which is only once the
other side has closed, and it raises its own flag again only after it has
seen the other one low. The compute side opens when it sees the fabric flag
high. Neither side can therefore take a pointer that the other is still
moving, or read a pointer that the other has not yet cleared. Packet framing,
the word count of the packet in flight each way, lives on the fabric side and
is reset only by ``fabric_rst_n``. It counts every word that crossed the port
before the link closed, drops the rest of a cut inbound packet and pads a cut
outbound packet.

The 16 ns minimum covers the round trip of a close: three fabric cycles to
see a compute reset and drop the fabric flag, and three compute cycles to
carry the flag back (8.2 ns), or the same the other way for a fabric reset.
The link reopens after the release synchronizer, two edges to carry the
compute flag across, one for the fabric flag and one for ``link_in_ready``,
within seven ``fabric_clk`` cycles of the later release.

A fabric reset closes the port at an edge that depends on the phase of the
fall, and the interface bounds what ran by fabric edges counted back from
edge c, the last at which a word can be taken or accepted (section Resets).
Let edge k be the first fabric edge at which the synchronizer's first flop
holds the fall. Its second flop rises at edge k + 1, and ``link_in_ready``,
``link_out_valid`` and the inbound FIFO's write enable fall just after it, so
c = k + 1. The pin's path to the first flop is bounded at 600 ps, and on
release 1.4's layout the flop's clock arrives 69 to 145 ps after the clock
pin's edge (FF early to SS late). The first flop therefore holds the fall 0
to 2.62 ns after it, and edge c, counted at the clock pin, comes 1.87 to
4.56 ns after the fall. The compute side sees the pin through its own two flops, up to 0.6 ns
later than the fabric side, and closes after the second compute edge after
that.

A word accepted at fabric edge a enters the inbound FIFO at edge a + 1 if
that edge is no later than c. The compute side sees the new write pointer
through two flops, loads the word into the FIFO's output register on the
next edge and writes it to its register on the edge after that, the fourth
compute edge after the word entered. A word is written when the second
compute edge after it entered comes before the compute side's synchronizer
holds the fall, which holds at every phase when that comes more than three
compute periods and the pointer's 600 ps bound (2.82 ns) later, and at none
when it comes within one compute period (0.74 ns).

A word accepted at edge c never enters the FIFO, and one accepted at edge
c - 1 enters it at edge c, at least 1.87 ns after the fall. A word accepted
at edge c - 2 enters at edge k, with the clock of the fabric synchronizer,
which by then holds the fall, and the compute side's synchronizer holds it
at most 0.6 ns and the skew of the two fabric flops (2 ps) later, within one
compute period. None of the three is written. A word accepted at edge c - 3
enters 2 ns earlier, up to 2 ns before the fall, and can go either way. A
word accepted at edge c - 4 enters at least 1.38 ns before the fall, less
than 2.82 ns, so the interface counts it as either way too. A word accepted
at edge c - 5 enters at least 3.38 ns before the fall, 0.56 ns more than
2.82 ns, so it is written at every phase.

A command that waits for its reply keeps the words behind it in the FIFO.
Once it is decoded, its reply header needs at least two compute cycles and
three fabric cycles (7.48 ns) to reach ``link_out``, while the at most eight
words queued behind it are written within eight compute cycles (5.93 ns). A
reply header seen on ``link_out`` before the fall therefore shows that the
command no longer held the words behind it.

From release 1.2 the block keeps every outbound packet until the port has
taken its last word, so that a fabric reset loses none and repeats none
(interface, section Resets). Counting words that leave the FIFO would not
serve, because the FIFO's output register and the framing's port register
take words before they are on the port. The framing marks the word on the
port that ends a packet, and the fabric side counts the packets whose last
word is taken (``link_out_valid`` and ``link_out_ready`` high), in a 2-bit
Gray count. The count and the port read the same registers, so a word is
counted exactly when the port shows it taken. COEFFS and its UPDATE_DONE
count as one packet, because the compute side sends and keeps them as one.
``fabric_rst_n`` does not clear the count, so a packet taken at edge c still
counts. It is cleared while the compute flag reads low and the fabric flag
is already down, and the compute side reads it through a two-flop
synchronizer that is cleared with the FIFO's write side while the fabric
flag reads low.

Each of the three outbound slots (update, capture, reply) takes a ticket when
the last word of its packet is pushed, the number of packets pushed since the
link opened. A slot is freed when fewer packets are in flight, by the count,
than were pushed from its own on. Each slot holds one packet, so at most
three are in flight and a 2-bit count tells them apart. A packet is pushed
again from its slot, whole, only after the link has closed and reopened, and
a slot that was cut or whose packet the count does not show is sent again.

The compute side judges the slots when it sees the fabric flag low, and the
count is final by then. The count changes last at edge c and the fabric
flag falls at edge c + 1, a fabric period (2 ns) later. With the 600 ps bound on
the count's crossing, the count reaches its synchronizer at least 1.4 ns,
more than one compute period, ahead of the flag, so the synchronizer holds
the new count, even after a late cycle, by the edge at which it first shows
the flag low. The fabric side clears the count only at an edge after the
one at which its flag fell, so the clear reaches the synchronizer at least
1.4 ns after the flag does, and the compute side has judged by then. A fabric
reset lowers the flag at edge c + 1, about as late as the compute side's
close comes back through the compute flag, so without that wait the flag and
the cleared count could reach the compute side in the same cycle.

A command that needs a reply is held until the reply before it has been
taken, so with ``link_out_ready`` held the link stalls behind the second such
command. A reply slot can free only after the count shows its last word. A
last word taken at edge t changes the count with the fabric clock, at most
0.15 ns after the edge, reaches the count's synchronizer within 0.6 ns,
shows at its output two compute edges later, or three after a late cycle,
frees the slot on the next edge and lets the held command queue its reply
on the edge after that, at most 4.45 ns after edge t. The compute side stops
decoding one compute period after the edge at which its own synchronizer
first holds the fall, at least 0.74 ns after the fall and so at least
3.82 ns before edge c. A command is therefore released in time when edge t
comes more than 8.27 ns before edge c, which holds from edge c - 5 on with
1.73 ns to spare, and the interface counts edges c - 4 to c - 1 as either
way. A last word taken at edge c frees the slot at least 1.55 ns after the
edge, two compute periods after the count reaches its synchronizer, while
the compute side stops decoding at most 0.6 ns and three compute periods
after the fall, 0.95 ns after edge c, so the command held behind it never
ran. A
READ waits for UPDATE_DONE through the same count and slot, with the same
timing. The path from a queued reply to ``link_out`` is that of releases 1.0
and 1.1, so a reply header seen on ``link_out`` up to edge c still shows
that its command no longer held the words behind it.

The framing raises ``link_in_ready`` only while the inbound FIFO and its own
input register, with the word being accepted, hold at most seven words, so at
most eight words wait behind a held command. A command released by the count
runs on the fifth compute edge after the count settles, as above, and a READ
then holds the decoder for two more edges while its word is read. The words
behind it are decoded one a cycle, so the eighth is decoded on the fifteenth
edge. A CAPTURE decoded there starts the capture writer on that edge and arms
it on the next, at most 0.6 ns and sixteen compute periods (12.5 ns) after
edge t, which the interface gives as 13 ns. A CAPTURE that was held itself
goes ahead by the fifth edge and is armed on the next, within 5.1 ns. A
CAPTURE with nothing held ahead of it enters the FIFO 2 ns after its header
is accepted and is armed on the sixth compute edge after the pointer settles,
7.0 ns after acceptance and well within the interface's 20 ns. The capture
slot frees as the reply slot does, so a capture that completes while the
CAPTURE_DONE before it waits queues its own at most 4.3 ns after the edge at
which the port takes that one.

A reply's header reaches ``link_out`` by the following path. A command enters
the inbound FIFO 2 ns after its header is accepted, its pointer settles within
0.6 ns, and the compute side decodes it on the fifth compute edge after that.
A command other than a READ queues its reply on that edge. A
READ reads its word on the next edge and queues its reply on the one after.
The outbound engine loads the reply header on the next edge and pushes it on
the edge after that, so a READ's reply header enters the outbound FIFO at
most 2 + 0.6 + 9 x 0.74 = 9.3 ns after its command's header was accepted. The
outbound pointer settles within 0.6 ns and shows on the fabric side two edges
later, or three after a late cycle. The word moves into the FIFO's output
register and into the framing's port register on the next two edges, and
``link_out_valid`` is high with it at the edge after that, at most
0.6 + 2 + 5 x 2 = 12.6 ns after the push. That is 21.9 ns for a READ and
20.4 ns for any other reply. From the release of a held command the count's
path replaces the inbound one, with 0.6 ns and nine compute periods to the
push of a READ's reply, 19.9 ns in all. A READ that is the eighth word behind a
CAPTURE or UPDATE that went ahead without a reply on the fifth edge is decoded
on the thirteenth and its reply is pushed on the seventeenth, so its header
is on ``link_out`` 0.6 + 17 x 0.74 + 12.6 = 25.8 ns after the release.

The outbound engine sends the update's packets ahead of CAPTURE_DONE and a
reply, and it fetches each coefficient from its bank in three compute cycles.
A reply queued just as COEFFS starts is therefore pushed 99 compute cycles
(73.3 ns) later than otherwise, while the port holds the 34 words of COEFFS
and UPDATE_DONE for at least 68 ns, which adds 5.3 ns. A one-word event takes
the engine two cycles and the port one, so it adds nothing. A command goes
ahead without a reply only once no capture or update runs, so no COEFFS packet
starts just as a reply behind it is queued. A COEFFS packet already under way
follows the reply whose last word released the command, so all 34 of its
words reach the port after the release and cover its fetches. The longest
time is therefore a READ's reply queued just as COEFFS starts,
21.9 + 5.3 = 27.2 ns, which the interface gives as 28 ns.

After a fabric reset the compute side pushes the first kept packet at most
0.6 ns and six compute periods (5.0 ns) after the fabric flag rises, and the
flag rises at least one fabric period before edge o. That packet's header is
on ``link_out`` at most 3.0 + 12.6 = 15.6 ns after edge o, and a reply behind
a COEFFS packet sent again at most 21 ns after it. The part of the path that a
reply had covered before the reset counts against the 28 ns as without a
reset, so each fabric reset adds the time from edge c to 21 ns after edge o.

A compute reset that overlaps a fabric reset clears the slots. The compute
side sees the fabric flag rise through two flops, opens on the next edge,
loads a header on the next and pushes it on the one after, more than four
compute periods (2.96 ns) after the flag rises. ``link_in_ready`` rises one
fabric period (2 ns) after the flag, at edge o. A compute reset that falls
before edge o therefore acts before any packet is pushed again, and the
packets that waited are lost without ABORTED, as queued packets are at a
compute reset.

Apart from those synchronizers all logic uses a synchronous reset, because
ASAP7 scan flops have no asynchronous reset. Clock gates are the kit's ICG
behind a wrapper, with the test enable on ``scan_en`` and the synchronized
reset ORed into every enable, so a reset reaches registers behind a closed
gate. There is exactly one gating level.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``compute_clk``
     - ``fabric_clk``
     - ``scan_en``
   * - ``func``
     - 740.7 ps
     - 2 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - timed as an input

Fifteen scan chains run on ``compute_clk`` and one on ``fabric_clk``. No
chain ends on a synchronizer's first stage. In ``shift`` the tester holds
``scan_en`` high while it shifts and drops it for the capture cycle, so the
mode times ``scan_en`` against ``compute_clk`` with its port budget rather
than holding it by case analysis. Its paths to every scan flop, clock gate
and memory wrapper are then checked for setup and hold at both corners.

Port budgets
------------

The chip drives every input through the equivalent of a BUFx2 and puts 10 fF
on every port, 4 fF on the capture ports, which abut the datapath. Budgets
are taken against the mean arrival of the port's clock at its registers,
except on the link, whose budget counts from the pin because nothing at the
chip balances ``fabric_clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``cap_*``
     - ``compute_clk``
     - 330 ps
     - none
   * - ``link_*``
     - ``fabric_clk``
     - 1.0 ns
     - 1.0 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - chain's clock
     - 50 ps
     - 50 ps
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``shift``
     - chain's clock
     - 3 ns
     - 3 ns
   * - ``cap_*`` and ``link_*`` in ``shift``
     - port's clock
     - 3 ns
     - 3 ns on the link outputs

A port net holds the chip's 10 fF and the block's own wire and pins. A BUFx2
drives 20 fF in about 120 ps at SS (rising) and reaches 150 ps at about
25 fF, so every port is held to a transition of 150 ps, in both modes, which
leaves up to 15 fF for the block's own load on a 10 fF port. Inside the
block the limit is 240 ps, a third of the compute period, within the cell
library's tables (320 ps). The memories' own Liberty limit of 227 ps holds
at their pins. Both SDC limits stand in the SDC of each mode, and the flow
repairs to them.

Floorplan
---------

The core is sized from the synthesized three-lane netlist as (cells + macros
+ taps) / 0.62, with the macros at their LEF outlines:
(12,011 + 21,871 + 177) / 0.62 = 54,934 um2. Portrait at 1.5 and snapped to
whole sites (0.054 um) and rows (0.27 um), that is 191.43 x 287.01 um, with a
1.08 um margin to the die. Scan flops add about 1,440 um2 after the swap, so
placement starts near 65%.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Size
   * - North band
     - the five stream memories in a row flush with the north edge, capture
       memories westmost, pins facing two 20 um channels, clock pins at the
       south end
     - 141.65 x 166.6 um
   * - North-east strip
     - the correlation memory and the two head and tail memories stacked
       flush with the east edge, with the fill unit beside them
     - 49.8 um wide
   * - Spine
     - stream registers and lag delay line, with the compute clock root
     - just south of the row
   * - Lanes and solver
     - the band below the row
     - 120.4 um tall
   * - South
     - the four matrix banks at the east in facing pairs, the link and the
       fabric domain west of center under the link pins
     - 42 um tall

Every macro sits flush with an edge or another macro, or leaves a channel of
at least 14 um so that its rows get taps, and moves by less than one track
pitch so that its M4 pins lie on the routing tracks. Channel mouths have soft
blockages. The capture pins, ``compute_clk`` and ``compute_rst_n`` stand on
the west edge level with the spine, and the link, scan, ``fabric_clk`` and
``fabric_rst_n`` pins on the south edge, west of center. Signals use M1 to
M7, and power uses M8 and M9 above the M1 and M2 rails.

Power grid
----------

The block draws about 130 mW at 0.7 V, 190 mA, and more than half of it in
the twelve memories, whose supply pins are rows on M4 only 0.096 um high.
The chip's bump map is not given. The grid is checked against a flip-chip
array with each rail's bumps 50 um apart on a square grid and 16 um pads,
the second rail offset by half a pitch in both directions. Each bump feeds
the M9 straps of its net under its pad. Each of the chip's four instances
stands beside its transmit chain's datapath and not on the bump grid, so any
alignment of the array over the block is allowed, and the drop must hold at
the worst one. At some alignments a memory has no bump of one rail over it
and takes its current sideways on M8 or down its M9 straps.

The 3% limit is taken of the 0.7 V nominal supply (21 mV), with ideal
supplies at the bumps, and the whole of it is the block's. The chip's own
drop comes on top, so the chip keeps what the block leaves at the worst
alignment.

The drop check prices each memory at its own Liberty power plus the
specification's figure for it (5 mW for a 2048x39 memory, 2 mW for each
smaller one), about 8.8 and 5.8 mW a memory in all. That is stricter than
the specification, which assumes 5 and 2 mW in all, and it stands.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Reason
   * - M9
     - vertical straps 1.6 um wide, VSS and VDD in turn every 2.7 um
     - the 1.0 um spacing of wide M9 allows no closer pitch, and every
       memory pin row meets a strap of its net every 5.4 um
   * - M8
     - bundles of nine 0.32 um straps, one on every second rail, each net
       every 10.8 um, across the rows, the stream memories and the
       correlation memory
     - the other net's rail stacks pass between two straps, so every rail
       keeps its stacks to M9, and current crosses the memories sideways
   * - M8 over the head and tail and matrix memories
     - a 0.28 um strap on every pin row of its net, running up to 5 um past
       the halo into the logic beside the memory, and joined across two
       memories that abut; the west end stops inside an M9 strap of one net
       (VSS for the lowest memory of a stack, then VDD), which joins that
       net's pin row straps to the bundles, and the east end stops before an
       M9 strap
     - joins all of a row's stacks to M9, where bundles would cut most of
       them, and lets a bump beside the memory feed one net sideways; the
       other net reaches the memory down its own M9 straps
   * - Vias
     - single-cut stacks from each rail to M9, a row of cuts at 0.1 um pitch
       from each memory pin row to M9, an array at every M8 and M9 crossing
       of one net
     - the rail stacks take few M3 to M7 tracks, and the memories' current
       passes through many cuts

Release 1.3 widens M8 on release 1.2's routed layout as far as every stack
and wire allows: the bundle straps and the VDD pin row straps to 0.40 and
0.36 um, keeping 50 nm to the other net's stack pads and 64 nm between pin
row straps, and a 0.40 um VDD strap on the free middle rail of each wide gap
between bundles where it covers a stack of its rail. The drop is judged at
every alignment by a sweep of one period of the array, one east shift for
each interval of fixed feed set and north samples in each interval of fixed
feed points, with OpenROAD's solver on every cell that a calibrated
estimate cannot rule out (run record Drop at every bump alignment). The
drop still exceeds 3% on VDD where the array's east offset lies between
39.33 and 39.53 um: there the VDD bump column nearest the matrix memory
u_mat_mem_2, at 164.4 um, feeds two straps instead of three, and the memory
lies between two columns. Closing it needs more M8 or M9 conductance
into the matrix memories than the routed layout leaves room for, so it is a
grid change with a new layout.

Clock tree
----------

The twelve macro clock pins are taken off ``compute_clk`` before the tree is
built, and each gets a BUFx12f leaf of its own afterwards, driven from the
tree net above the nearest ungated registers, so that every macro lands at
the registers' depth. The tree has seven LVT buffer levels above every
register, with the three lane clock gates at one depth below five of them.
No register has two gates above it and no macro is clocked behind a gate.

The budget is 380 ps of insertion and 60 ps of skew at SS and at FF. Seven
buffer levels of about 40 ps at SS leave room for the gate and the wires.
The measured figures are in the README.

RTL freeze
----------

The RTL was frozen at commit 22e26ae, the last change that a run called
for. The measured area at freeze is 12,011 um2 of cells in 81,474 cells at
synthesis and 13,635 um2 in 85,993 cells placed, which fixes the outline
above. From then on an RTL change names its reason in its commit.

One change has been made since, in commit 5559936, for the second review's
cases 1 and 2, which failed in the bench runs ``pairing`` and ``resets``. It
moves the capture's start and the link's reset handling, and the cell count
stays within the outline (81,545 cells at synthesis, 66.2% of the core
routed).
