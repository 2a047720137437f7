Interface of psch
=================

This document gives what the neighbours and software see of the block: the ports, the four stream formats, the register map, the ordering rules and the behaviour around reset. A testbench can be written from it alone. How the block meets these rules inside is in the specification.

Ports
-----

All stream ports use valid/ready handshakes. A transfer takes place at a rising edge of ``clk`` where both valid and ready are high. A sender keeps valid and data steady until the transfer, and the block does the same on its outputs. Ready may rise and fall at any time.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 58

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous at the pin
   * - ``token_clk``
     - in
     - 1
     - north
     - link-rate token clock, 390.625 MHz, asynchronous to ``clk``
   * - ``token_rst_n``
     - in
     - 1
     - north
     - token domain reset, active low, asynchronous at the pin
   * - ``hdr_valid``, ``hdr_data``
     - in
     - 1, 128
     - west
     - header stream from the receive parser
   * - ``hdr_ready``
     - out
     - 1
     - west
     - the block takes a header this cycle
   * - ``desc_valid``, ``desc_data``
     - in
     - 1, 64
     - west
     - posted transmit descriptors
   * - ``desc_ready``
     - out
     - 1
     - west
     - the block takes a descriptor this cycle
   * - ``tok_valid``, ``tok_data``
     - out
     - 1, 64
     - east
     - pull-token stream to the transmit builder
   * - ``tok_ready``
     - in
     - 1
     - east
     - the builder takes a token this cycle
   * - ``txd_valid``, ``txd_data``
     - out
     - 1, 64
     - east
     - transmit-descriptor stream to the transmit builder
   * - ``txd_ready``
     - in
     - 1
     - east
     - the builder takes a transmit descriptor this cycle
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - south
     - scan chains 0 to 8

Header format
-------------

Every header is 128 bits. Bits 1:0 give its kind. Bits that the tables do not name are ignored.

.. list-table::
   :header-rows: 1

   * - ``hdr_data[1:0]``
     - kind
     - effect
   * - 00
     - data
     - a packet of ``source`` is announced, and a pull for it is queued on the source's list
   * - 01
     - pull
     - a remote receiver pulls one packet of ``class``, which releases one posted descriptor of that class
   * - 10
     - trimmed
     - the packet was trimmed in the fabric, and a repull for it is queued ahead of every source
   * - 11
     - configuration
     - reads or writes one register, answered by a response token

Data, pull and trimmed headers share one layout. A pull header uses only its class.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 13:2
     - source
     - sending source, 0 to ``NUM_SOURCES`` - 1
   * - 27:14
     - length
     - packet length in bytes, 0 to 16,383
   * - 47:28
     - psn
     - packet sequence number
   * - 50:48
     - class
     - traffic class

A data or trimmed header whose source is ``NUM_SOURCES`` or more is dropped and counted in ``DROPPED_SOURCE``. Nothing else is sent for it.

A configuration header has this layout.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 9:2
     - tag
     - returned in the response
   * - 17:10
     - address
     - register word address
   * - 18
     - write
     - 1 for a write, 0 for a read
   * - 63:32
     - data
     - write data

Descriptor formats
------------------

.. list-table::
   :header-rows: 1

   * - stream
     - bits
     - field
   * - ``desc_data``
     - 47:0
     - descriptor, opaque to the block
   * -
     - 50:48
     - class
   * -
     - 63:51
     - ignored
   * - ``txd_data``
     - 47:0
     - descriptor as posted, after correction
   * -
     - 50:48
     - class
   * -
     - 51
     - poison: the stored word had an uncorrectable error, and bits 50:0 may be wrong
   * -
     - 63:52
     - zero

Token format
------------

Bits 1:0 give the token's kind. Bits that a kind does not use are zero.

.. list-table::
   :header-rows: 1

   * - kind
     - bits 1:0
     - fields
   * - pull
     - 00
     - source 13:2, length 27:14, psn 47:28, class 50:48, copied from the data header
   * - repull
     - 01
     - source 13:2, length 27:14, psn 47:28, class 50:48, copied from the trimmed header
   * - response
     - 10
     - tag 9:2, address 17:10, write 18, error 19, data 63:32
   * - error
     - 11
     - memory 4:2, address 15:6, source 29:18

A response's data is the register's value after the access: the value read, or the value that a write left. The error bit is set for an address outside the map and for a write that the register refuses, and the data is then the register's unchanged value (zero outside the map).

An error token reports an uncorrectable error in the pull queue or the source table. The memory code is 0 for the pull queue, 1 for HEAD and 2 for TAIL. The address is the pull-queue slot (0 to 1,023) or the HEAD or TAIL word (0 to 127). The source is the list's source, or 4,095 for the repull list.

Register map
------------

Registers are 32 bits wide, word addressed, with unused bits reading zero. Counters are 16 bits, saturate at 65,535, and are cleared by any write.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - RO
     - 0x50530001
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x3
     - bit 0 enables pacing, bit 1 enables error tokens
   * - 0x02
     - ``DEFICIT_LIMIT``
     - RW
     - 2047
     - ceiling of every deficit, 11 bits, in 16-byte units, 1,024 to 2,047
   * - 0x03
     - ``QUANTUM_INDEX``
     - RW
     - 0
     - source whose quantum ``QUANTUM_DATA`` reaches, 9 bits, and indices from ``NUM_SOURCES`` to 511 reach quanta that no source uses
   * - 0x04
     - ``QUANTUM_DATA``
     - RW
     - 256
     - quantum of that source, 11 bits, in 16-byte units, 1 to ``DEFICIT_LIMIT`` - 1,023, held in DEF1
   * - 0x05
     - ``TICK_CREDIT``
     - RW
     - 128
     - bytes added to the bucket on each token-clock tick, 12 bits, 1 to 4,095
   * - 0x06
     - ``OVERHEAD``
     - RW
     - 20
     - bytes charged on each paced token beyond its length, 8 bits
   * - 0x07
     - ``BURST_LIMIT``
     - RW
     - 8192
     - ceiling of the bucket in bytes, 20 bits, 1 to 1,048,575
   * - 0x08 + c
     - ``CLASS_BASE[c]``
     - RW
     - 32c
     - first word of class c's ring in each transmit bank, 8 bits
   * - 0x10 + c
     - ``CLASS_HALF[c]``
     - RW
     - 32
     - words of class c's ring in each bank, 1 to 256
   * - 0x18 + c
     - ``WAITING[c]``
     - RO
     - 0
     - pulls of class c waiting for a descriptor, 10 bits
   * - 0x20 + c
     - ``STORED[c]``
     - RO
     - 0
     - descriptors of class c stored, 10 bits
   * - 0x28 + m
     - ``CORRECTED[m]``
     - counter
     - 0
     - single errors corrected in memory m (0 PQ, 1 HEAD, 2 TAIL, 3 DEF0, 4 DEF1, 5 TXQ)
   * - 0x30 + m
     - ``UNCORRECTABLE[m]``
     - counter
     - 0
     - double errors detected in memory m
   * - 0x38
     - ``REPULLS``
     - counter
     - 0
     - trimmed headers queued
   * - 0x39
     - ``DROPPED_SOURCE``
     - counter
     - 0
     - data and trimmed headers dropped for a source out of range
   * - 0x3A
     - ``DROPPED_PULLS``
     - counter
     - 0
     - pull headers dropped at a full waiting count
   * - 0x3B
     - ``LOST_ERRORS``
     - counter
     - 0
     - error tokens dropped at a full error token buffer

A refused write sets the response's error bit and leaves the register unchanged, and the response carries the unchanged value. Traffic and later configuration accesses go on as usual. Writes that would stop grants or paced tokens are refused, judged on the value that the register would hold, which is the low bits of the write data that fit its field:

- ``DEFICIT_LIMIT`` below 1,024, the cost of the longest pull,
- ``QUANTUM_DATA`` of 0, or above ``DEFICIT_LIMIT`` - 1,023 as ``DEFICIT_LIMIT`` stands at the write,
- ``TICK_CREDIT`` of 0,
- ``BURST_LIMIT`` of 0.

For example, 0x800 written to ``QUANTUM_DATA`` would store 0 and is refused, and the response then carries the quantum held in DEF1. At the reset ``DEFICIT_LIMIT`` of 2,047 a quantum can be 1 to 1,024. A write to ``CLASS_BASE[c]`` or ``CLASS_HALF[c]`` is refused while ``STORED[c]`` is not zero, and a write of 0 or more than 256 to ``CLASS_HALF[c]`` is refused too, judged on the whole 32-bit write data. Class c's ring holds 2 x ``CLASS_HALF[c]`` descriptors at words ``CLASS_BASE[c]`` to ``CLASS_BASE[c] + CLASS_HALF[c] - 1`` (modulo 256) of both banks. The reset values give each class 64 descriptors. Base 0 and half 256 give one class all 512. The block writes a ring only for descriptors of its own class, so the ring of an empty class can overlap others harmlessly. Two rings may overlap only while at most one of their classes holds descriptors, so software posts no descriptor to a class whose ring overlaps that of a class holding descriptors.

The ring and quantum writes take effect for the first descriptor or grant that follows the response. ``QUANTUM_DATA`` reads the value held in DEF1 for the source in ``QUANTUM_INDEX``, which is the value written, even where scheduling uses a smaller quantum in force (see Receive scheduling).

Receive scheduling
------------------

A data header for source s queues a pull on s's list. A source is active while its list holds a pull. The block grants active sources in round-robin order and sends one pull token for each grant that its deficit allows. Trimmed headers queue repulls on one repull list, which is granted ahead of every source.

Each source has a deficit D and a quantum in force Q, both in 16-byte units, and each pull a cost L = max(1, ceil(length / 16)) in the same units. A pull of length 0 therefore costs 1, and the longest pull (16,383 bytes) costs 1,024. The token of a zero-length pull still carries length 0. Scheduling runs in rounds. A source is eligible while it is active and not yet done in the current round. D never exceeds 1,024, so it stays within ``DEFICIT_LIMIT`` whatever the limit is set to. A grant of s ends in one of four ways, with D and Q as they stand at the grant.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - case
     - condition
     - effect
   * - send
     - D ≥ L, and another pull follows in the list
     - the head pull is sent and D falls by L
   * - refill and send
     - D < L ≤ D + Q, and another pull follows in the list
     - the head pull is sent, D becomes D + Q - L, and the round of s ends
   * - send and empty
     - D + Q ≥ L, and the head pull is the last of the list
     - the head pull is sent, D becomes min(Q, ``DEFICIT_LIMIT``), and the round of s ends
   * - no send
     - D + Q < L
     - nothing is sent, D becomes D + Q, and the round of s ends

Once its round has ended, s is done. In a cycle in which no eligible source can be granted, a done source whose next round has not ended yet can be granted for that next round, by the same table, so rounds overlap and a source still gets one quantum a round. Among the sources that can be granted in a cycle, one whose earlier grant is still in the grant pipeline (up to four cycles) is passed over while another can be taken. A new round starts when no active source is eligible, and a source is then done exactly when its next round had already ended. A source whose list empties is done for the rest of the round, so if its list refills it waits for its next round. After reset every deficit is 0 and every quantum 256 (4,096 bytes).

The quantum in force of s is Q = min(``QUANTUM_DATA`` of s, ``DEFICIT_LIMIT`` - 1,023). Since a larger quantum is refused at the write, Q differs from the written quantum only after ``DEFICIT_LIMIT`` has been lowered. A refill happens only when D < L ≤ 1,024, so D + Q ≤ 1,023 + ``DEFICIT_LIMIT`` - 1,023 = ``DEFICIT_LIMIT``, and the ceiling never discards deficit carried over from a round. Over many rounds every backlogged source therefore receives pull bytes in exact proportion to its quantum in force, for any mix of packet lengths. For example, with the reset quanta a source of 64-byte pulls (L = 4) sends 64 pulls a round and a source of 4,096-byte pulls (L = 256) sends one, so both get 4,096 bytes a round.

With pacing off and ``tok_ready`` held high, a backlogged source waits at most W cycles between two of its pull tokens, where

  W = 2 x SUM over the other active sources s of (floor((Q_s + 1,023) / L_s) + 2) + 16

with Q_s the quantum in force of s and L_s the smallest cost among the pulls of s. A quantum is added to D only when D is below the cost of a pull, so one quantum pays for at most the floor's count of pulls. The 2 inside the sum adds the grants that the source has in flight when its round ends, the factor 2 holds because one source is granted at most every second cycle, and the 16 cycles cover the grant pipeline and the output. For example, three other sources backlogged at the reset quantum with 64-byte pulls (L = 4) give W = 2 x 3 x (319 + 2) + 16 = 1,942 cycles.

W holds for a source whose quantum in force is at least the cost of each of its pulls. A source with a smaller quantum Q, whose pulls cost up to L, waits at most (ceil(L / Q) + 1) x W, because one pull then takes up to ceil(L / Q) rounds, each with a visit that sends nothing and a round change. For example, a source alone with ``QUANTUM_DATA`` of 1 and 64-byte pulls (L = 4) has W = 16 and may wait up to 80 cycles.

One source is granted at most every second cycle. A single active source therefore gets at most 400 M tokens a second, and one token a cycle needs two active sources or the repull list and one source. With pacing off and ``tok_ready`` high, two backlogged sources of equal quanta get one token a cycle, across round changes too (bench ``+test=rates`` on the RTL of commit babf971: 1,000 tokens per 1,000 cycles, no gap). With unequal quanta the source of the larger quantum runs alone, at one token every second cycle, for part of each round. Quanta of 256 and 64 with 64-byte pulls give 0.65 token a cycle. The repull list, like a source, is not granted in two consecutive cycles. Repulls are not charged to any deficit.

Pacing applies to pull and repull tokens while ``CONTROL`` bit 0 is set. The bucket B, in bytes, starts at 0 after the core reset. Every token-clock tick adds ``TICK_CREDIT`` to B, up to ``BURST_LIMIT``. A pull or repull token leaves only while B is greater than zero, and then takes length + ``OVERHEAD`` from B, which can go negative. The pacer registers its view of B, so that view can be up to two cycles old, and B can therefore fall below zero by the charges of at most three tokens that left on one positive reading. The long-run rate is unchanged. At the reset values 64-byte frames leave at 128 / 84 tokens per tick, 595 M/s. Responses and error tokens are never paced.

The pull queue holds 1,024 entries, less one spare tail for each non-empty list (the repull list included), and less one more while the newest enqueue found its list already active, because every enqueue takes two entries and returns one. ``hdr_ready`` falls while it cannot take the headers already inside the block, and a full pull queue stops every kind of header until grants free entries. Within a few entries of full it can also fall for single cycles, because an entry that a grant or an append gives back can be handed out again two cycles later. Short of that, the free entries never lower ``hdr_ready``, however they lie in the four banks. A granted pull leaves the pull queue at once and waits inside the block until its token is taken, in the paced FIFO of 16 entries or in the output and skid registers. So with ``tok_ready`` low the block holds up to 18 granted pulls beyond the pull queue, and three more headers wait in its input stages once ``hdr_ready`` has fallen.

Transmit scheduling
-------------------

Each class counts its stored descriptors and its waiting pulls. A pull header adds one waiting pull to its class, and a posted descriptor one stored descriptor. While a class has both, one descriptor of that class is sent and both counts fall by one. Classes with both counts above zero are served in round-robin order, one descriptor a cycle. A pull that arrives when its class holds no descriptor waits for the next one posted. A descriptor that finds its class ring full waits in the descriptor skid buffer, and ``desc_ready`` falls once that buffer cannot take another. A class can therefore hold up to three descriptors beyond its ring, and ``STORED`` counts them. A waiting count saturates at 1,023, and further pulls of that class are dropped and counted in ``DROPPED_PULLS``.

Ordering and conflicts
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - pulls of one source
     - tokens leave in the order of their data headers
   * - repulls
     - tokens leave in the order of their trimmed headers, across all sources
   * - pulls of different sources, or a repull against a pull
     - order is free within the rules above, and a waiting repull is granted ahead of every source's pull, apart from the one-cycle spacing of the repull list
   * - a data header and a grant for one source in one cycle
     - the enqueue is ordered first, so the grant sees the new pull; a grant that empties the list and an enqueue that refills it lose no pull
   * - a pull header and a descriptor of one class in one cycle
     - both are counted, and the descriptor is released for the pull
   * - descriptors of one class
     - transmit descriptors leave in the order posted
   * - descriptors of different classes
     - order is free, each class is served round robin among the ready ones
   * - configuration requests
     - responses leave in the order of the requests; a write takes effect before the next request is read
   * - a read or clearing write of ``REPULLS``, ``DROPPED_SOURCE`` or ``DROPPED_PULLS`` and the events of earlier headers
     - the access takes in every event of a header at least five headers ahead of it, and for the four headers just ahead the order is free
   * - a response or error token against a pull token
     - order is free, and the response buffer is served first when both are ready
   * - a configuration write in mid-traffic
     - ``CONTROL``, ``DEFICIT_LIMIT``, the pacer fields and quanta act on the following cycles; grants in flight use either value
   * - an uncorrectable error in the pull queue, HEAD or TAIL
     - the grant or enqueue that read it is abandoned, the list is dropped (its entries are lost until the next core reset), the source goes inactive, and an error token is sent if ``CONTROL`` bit 1 is set
   * - an uncorrectable error in DEF0 or DEF1
     - the deficit reads as 0 and the quantum as 256, and the counter counts it
   * - an uncorrectable error in a transmit descriptor
     - it is sent with the poison bit set
   * - a single error in any memory
     - corrected, counted in ``CORRECTED[m]`` when the value is used

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - effect on the other domain
   * - ``rst_n`` low
     - 8 cycles of ``clk``
     - every core register and the tables (by a sweep of 128 cycles after release)
     - the token-clock tick counter runs on; the core takes a new tick baseline
   * - ``token_rst_n`` low
     - 4 cycles of ``token_clk``
     - the tick counter
     - the core ignores ticks while it sees the reset and for 3 core cycles after, so the bucket gains nothing, and paced tokens stop once it is spent (below); queued pulls and tokens are kept

Both resets may be asserted together, in any order and at any time, from any state. While ``rst_n`` is low, ``hdr_ready``, ``desc_ready``, ``tok_valid`` and ``txd_valid`` are low, and a transfer in flight on any stream is lost. The two ready outputs stay low until the sweep ends, at most 140 cycles after ``rst_n`` rises, and the first header or descriptor can then be taken in the first cycle that ready is high.

A token reset stops the paced tokens while pacing is on, because the bucket gains nothing while ``token_rst_n`` is low. After ``token_rst_n`` falls at most

  floor(B / (Lmin + ``OVERHEAD``)) + 3

further pull or repull tokens leave, where Lmin is the smallest length among them and B is the bucket when ``token_rst_n`` falls together with the ticks that the core still credits after the fall, at most three of ``TICK_CREDIT`` bytes. B is never more than ``BURST_LIMIT`` plus those ticks, so at the reset values at most floor((8,192 + 384) / 84) + 3 = 105 tokens of 64-byte pulls leave. The + 3 counts the tokens that leave on one positive reading of the bucket. After that the paced token buffer fills and no more grants are made, so data headers queue in the pull queue. Once the pull queue is full ``hdr_ready`` falls, and pull headers and configuration headers behind a data header wait as well. The transmit-descriptor stream then stops too, because no more pull headers get in. Responses and error tokens are never paced, so those already inside the block still leave.

Nothing is lost. The core counts ticks again from the fifth ``clk`` edge after ``token_rst_n`` rises (two synchronizer edges and three edges of hold-off, one edge more if the synchronizer's first stage goes metastable). The token-domain counter starts again two ``token_clk`` edges after the rise and steps at the third, so the first new tick reaches the bucket at most 13 ``clk`` edges after the rise (14 if the synchronizer's first stage goes metastable). A paced token that it allows is loaded into the east output register two edges later, and every queued pull then leaves in the usual order. With pacing off (``CONTROL`` bit 0 clear) a token reset stops no stream.

Latency
-------

Latency is counted in ``clk`` cycles from the edge at which the header is taken at the west port to the edge that loads its result into the east output register, without contention from other traffic and with pacing off.

.. list-table::
   :header-rows: 1

   * - path
     - limit
   * - trimmed header to its repull token
     - 10 cycles
   * - pull header to the transmit descriptor it releases, with a descriptor stored
     - 8 cycles

Scan
----

With ``scan_en`` high, the core flip-flops shift on ``clk`` through chains 0 to 7 and the token-domain flip-flops on ``token_clk`` through chain 8, from ``scan_in[n]`` to ``scan_out[n]``. ASAP7 scan flip-flops have an inverting output, so a chain of n flip-flops returns its input inverted n times. In functional operation ``scan_en`` is low and ``scan_out`` carries no meaning.
