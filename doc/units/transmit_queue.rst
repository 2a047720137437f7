Transmit queue
--------------

The transmit queue (``psch_tx_queue``) keeps posted descriptors in eight class rings over the single-port banks TXQ0 and TXQ1 (``u_txq0`` and ``u_txq1``) and sends one transmit descriptor for every pull of a class. A descriptor passes the west input register and the skid buffer and is written by the write stage. The release engine picks a class in I1, the read is issued in P1, and P2 decodes the word into the east output register or the txd FIFO in front of it. Each bank does one access a cycle, and the write always takes the bank that the read leaves free, so one descriptor goes in and one comes out in every cycle.

Stages
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - stage
     - work
     - registers
   * - west input register
     - ``desc_valid`` and ``desc_data[50:0]`` at the pins, loaded in every cycle that ``desc_ready`` is high, with no logic in front of the data flip-flops
     - 52 flip-flops
   * - skid buffer
     - up to three descriptors with their check bits, which are encoded on the way in, the oldest in entry 0, and the entries above the one written shift down
     - 3 x 58 flip-flops
   * - write (W)
     - picks the oldest skid entry whose class has room in the bank it would use, writes it, advances the ring pointer and registers the order bit of the class's previous descriptor
     - order write, 11 flip-flops
   * - I1
     - the release engine picks a ready class, works out its bank and word, and takes one from both counts
     - P1 command, 34 flip-flops
   * - P1
     - the TXQ read is issued, and the order bit of the word being read is looked up
     - reads the P1 command
   * - P2
     - (64,57) decode of the read word into the output register or the txd FIFO
     - 2 flip-flops and the error pulses
   * - txd FIFO
     - up to three decoded descriptors, oldest first
     - 3 x 52 flip-flops
   * - east output register
     - ``txd_valid`` and ``txd_data`` straight from flip-flops
     - 53 flip-flops

I1 is the ingress stage in which ``pull_valid`` and ``pull_class`` arrive. The release engine works in the same cycle, so an arriving pull can release a stored descriptor at once.

The unit's signals to the rest of the block are these.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - meaning
   * - ``init_done``
     - in
     - the table sweep has ended, ``desc_ready`` may rise
   * - ``pull_valid``, ``pull_class``
     - in
     - a pull header of that class in I1, always taken
   * - ``class_base[c]``, ``class_half[c]``
     - in
     - ``CLASS_BASE[c]`` and ``CLASS_HALF[c]``
   * - ``waiting_count[c]``, ``stored_count[c]``
     - out
     - ``WAITING[c]`` and ``STORED[c]``, from flip-flops
   * - ``class_empty[c]``
     - out
     - ``stored_count[c]`` is zero, from a zero detect on the flip-flops
   * - ``ecc_corrected_txq``, ``ecc_uncorrectable_txq``
     - out
     - one-cycle pulse for each corrected or uncorrectable word read
   * - ``pull_dropped``
     - out
     - one-cycle pulse for each pull dropped at a full waiting count

Rings and placement
~~~~~~~~~~~~~~~~~~~

Class c owns words ``CLASS_BASE[c]`` to ``CLASS_BASE[c] + CLASS_HALF[c] - 1`` (modulo 256) in both banks, so each bank holds a half ring of ``CLASS_HALF[c]`` words. Each half ring is a FIFO with a read offset and a write offset, 0 to ``CLASS_HALF[c] - 1``, and a lap bit beside each offset. A half ring is empty when both offsets and both laps are equal, and full when the offsets are equal and the laps differ. The word of an offset is ``CLASS_BASE[c]`` plus the offset, modulo 256.

A descriptor is written to the bank that the P1 read of the same cycle leaves free. In a cycle without a read it goes to the bank that its class's previous descriptor did not use, so a fill with no reads alternates between the banks. If the chosen half ring is full the descriptor stays in the skid buffer and tries again in the next cycle, as the section on full rings below describes.

The bank of a class's next descriptor therefore depends on the reads of other classes, and we record it. Each of the 512 TXQ words has one order bit, which names the bank of the next descriptor of the class that owns the word. For each class we keep the head bank, where its oldest unread descriptor is, and the tail bank, where its newest is. The write stage sets the order bit of the tail descriptor's word to the bank it has just chosen. The bit is written one cycle after the descriptor, from a register, and the P1 lookup takes it from that register while the write is pending. A release reads the head bank at its read offset. In P1 we look up the order bit of the word being read, and it becomes the class's new head bank if the class still has a written descriptor. A write into a class with nothing written sets the head bank itself.

For example, let class 2 get descriptors A, B and C in three cycles whose reads use banks 1, 1 and 0. A and B go to bank 0 and C to bank 1. A's order bit is 0 and B's is 1. Class 2 is then read from bank 0 (A), then from bank 0 as A's bit says (B), then from bank 1 as B's bit says (C).

Two rings overlap only while at most one of their classes holds descriptors, so every word in use belongs to one class and the order bits are shared by all classes. That is 512 flip-flops in 32 clock-gated groups of 16, against 4,096 for a separate order vector in each class able to hold 512. A bit is read only after the write of the descriptor that follows its word has set it, so the bits have no reset.

We did not fix the bank by the descriptor's position in its class, although that needs no order bits. With a fixed bank, a read must find a ready class whose next descriptor lies in the bank that the write does not take. When every ready class's next descriptor is in the write's bank, the read is lost. With descriptors and pulls both posted in the repeating class pattern A, A, B and served in round-robin order, the fixed placement settles into losing one read cycle in three.

Throughput and order
~~~~~~~~~~~~~~~~~~~~

One descriptor is taken and one transmit descriptor sent in every cycle, as long as a class is ready in every cycle, ``txd_ready`` is high and no class holds ``CLASS_HALF[c]`` written descriptors or more. The argument runs as follows.

#. The release engine never waits for the write stage. The read takes one bank in P1 and the write takes the other, so both fit in every cycle.
#. The write waits only when its class's half ring in the free bank is full. That needs ``CLASS_HALF[c]`` descriptors of the class in that bank, so below that occupancy the write stage takes the skid buffer's oldest descriptor in every cycle.
#. ``desc_ready`` is registered, so in each cycle it must leave room for the descriptor that the present ready may still bring in. It is set for the next cycle when the skid buffer's count after this cycle plus the present ``desc_ready`` is at most 2 of the 3 entries. At one descriptor a cycle the skid buffer holds only the descriptor that entered in the previous cycle and is written in this one, so the sum is 2 and ``desc_ready`` stays high.
#. A read issued from I1 in cycle t is in P1 in t + 1, in P2 in t + 2 and in the output register in t + 3, and it leaves at the end of t + 3 at the earliest. The engine counts the reads in P1 and P2 and the entries in the txd FIFO and the output register, and releases only while they total at most 3. It cannot count the transfer of its own cycle, because ``txd_ready`` arrives too late, so in steady state it sees 3 and releases a fourth. Four entries of storage behind P2 (the output register and three FIFO entries) therefore sustain one read a cycle and can never overflow.
#. The same class can be released in consecutive cycles. Its head bank is updated only at the end of P1, so I1 takes the order bit straight from the P1 lookup.

Above half occupancy a write can wait for a cycle in which the read uses the bank with room, or no read happens. Descriptors of other classes are written past the waiting one, but it keeps a skid entry, so ``desc_ready`` can fall in some cycles although the ring is not full. The wait ends once the reads move to the other bank or stop. Even if they never do, the descriptor is written before its class needs it, because the reads of its own class must take a word out of the full half before they reach it.

Within a class, descriptors leave in the order posted. The skid buffer writes them in the order taken. Each half ring is a FIFO, and the order bits chain every descriptor to the bank of the next one, so reads starting from the head bank visit the class's descriptors in the order written. P2, the txd FIFO and the output register keep the order of the reads.

Counts
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - count
     - rises
     - falls
   * - ``stored_count[c]``
     - at the end of the cycle in which a descriptor of class c is in the west input register
     - when I1 releases class c
   * - ``waiting_count[c]``
     - when ``pull_valid`` is high with ``pull_class`` = c, unless the pull is dropped
     - when I1 releases class c

A pull and a descriptor of one class in the same cycle therefore both count, and the descriptor is released for the pull once it has been written. ``stored_count`` includes the descriptors in the skid buffer.

A waiting count saturates at 1,023. A pull of a class whose count is 1,023 is dropped, and ``pull_dropped`` pulses in the next cycle, unless I1 releases the same class in that cycle, in which case the pull is counted.

Full rings
~~~~~~~~~~

A descriptor that finds its class ring full waits in the descriptor skid buffer, and ``desc_ready`` falls once that buffer cannot take another. A class can therefore hold up to three descriptors beyond its ring, 2 x ``CLASS_HALF[c]`` + 3 in all, and ``stored_count`` counts every one of them. Each goes into the ring once releases of its class free a word.

The write stage takes the oldest skid entry whose class has room, not only entry 0, so a waiting descriptor holds back no other class. Entries of one class see the same ring and bank, so they wait or go together and keep their order. For example, let class 2 hold 64 descriptors in its default ring with no pull waiting, and let the skid buffer hold a 65th descriptor of class 2 followed by two of class 6. The two of class 6 are written in the next two cycles and released for class 6's pulls as usual, while the class 2 descriptor stays in entry 0 until a pull of class 2 frees a word.

Only when all three entries wait on full rings does the skid buffer stop the west port. The descriptor at the port then waits, whatever its class, until a pull of one of the waiting classes frees a word. To drain the block, a pull must therefore be sent for every class that holds more descriptors than its ring, and not only for the class of the descriptor at the port.

Release rule
~~~~~~~~~~~~

Class c is ready when ``waiting_count[c]`` is above zero or a pull of class c arrives in this cycle, and one of its half rings holds a written descriptor. A descriptor that is still in the skid buffer counts in ``stored_count`` but cannot be read yet. The engine releases one ready class a cycle while the credit rule above allows. It takes the first ready class after the one it released last, in the order 0 to 7 and round again, so a ready class waits for at most seven releases of other classes. After reset the search starts at class 0.

I1 takes one from both counts of the class, advances the read offset of its head bank, and registers the word and bank for P1. Both banks' words and next offsets are worked out in parallel, and the head bank, which may come late from the P1 lookup, only picks between them.

Resizing a ring
~~~~~~~~~~~~~~~

The registers refuse a write of ``CLASS_BASE[c]`` or ``CLASS_HALF[c]`` while ``class_empty[c]`` is low. While it is high, all four offsets and laps of class c are held at zero, so the new ring starts at its base. A descriptor counts in ``stored_count`` from the end of its cycle in the west input register, and the write stage takes it from the skid buffer no earlier than the next cycle. A ring write accepted in any cycle with ``class_empty[c]`` high therefore takes effect before the write of any descriptor of class c, and no stored descriptor ever sees its ring move. A read issued from I1 carries its word, so the ring may be changed right after the class's last release.

Errors
~~~~~~

Every read is a release, so every decoded word is used and counted. P2 decodes the word with ``psch_secded_decode``. A single error is corrected, and ``ecc_corrected_txq`` pulses in the next cycle. A double error sends the descriptor with the poison bit (bit 51) set and bits 50:0 as read, and ``ecc_uncorrectable_txq`` pulses in the next cycle. The poisoned descriptor still uses up one pull and one stored descriptor of the class that was released, whatever its class field says. Bits 63:52 of ``txd_data`` are always zero.

Reset
~~~~~

``desc_ready`` and ``txd_valid`` are each gated with ``~rst`` after their flip-flop, so they fall as soon as the reset synchronizer asserts. ``desc_ready`` rises no earlier than the cycle after ``init_done`` is first high. Counts, ring offsets, head and tail banks, the round-robin position and every valid bit are reset synchronously. The data registers and the order bits are not.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - pull header to its transmit descriptor
   * - t
     - I0 in the ingress
   * - t + 1
     - I1, with ``pull_valid``, where the class is picked and its word registered
   * - t + 2
     - P1, the TXQ read
   * - t + 3
     - P2, the decode into the output register
   * - t + 4
     - ``txd_valid`` is high

The header is taken at edge t and its descriptor is loaded into the output register at edge t + 4, so the path takes 4 cycles against the limit of 8. It holds when the class has a written descriptor and credit, and no ready class comes before it in round-robin order. A descriptor taken at a rising edge can be read from the second cycle after that edge, and it is released at once if a pull of its class is waiting or arrives in that cycle.

Checks
~~~~~~

Two assertions in the RTL guard the release rule. ``room_written`` requires a write in every cycle in which a skid entry's class has room in both banks. ``class_served`` requires a class with both counts above zero to be released within 24 cycles in which ``txd_ready`` is high. Three skid writes and seven releases of other classes take about 20 such cycles, because a cycle of ``txd_ready`` without a release is always followed by one. The wait counters of ``class_served`` feed nothing else, so synthesis removes them with the assertion.

Timing
~~~~~~

The tightest loop is I1. It runs from the arriving ``pull_class`` through the ready vector and the round robin to the one-hot selects of the granted class and the word adder. The waiting-count flags and each class's wrap flags come from flip-flops, and both round-robin picks are made in parallel, with the wrap-around choice last. The P1 lookup is a 256-to-1 select in each bank from the registered words, and the registered bank picks between the two at the end. The write stage starts from the skid entries and their classes, all flip-flops. Each entry looks up its class's ring and works out its tail word beside the room check, and the pick of the oldest entry with room only selects among the three at the end. The check bits are made on the way into the skid buffer, so the SRAM write data is a three-way select with no encoder behind it. The order bit goes through a register before it reaches the group clock gates. P2 is the SRAM's 240 ps and the decode of about 425 ps into the output register or a FIFO entry. ``txd_ready`` reaches only the load enables of the FIFO and the output register and the FIFO pointers, a few gates each.

A trial of the unit alone, mapped to the LVT slow-corner library by yosys, placed and repaired by OpenROAD with ideal clocks and flip-flops without scan, closed every register-to-register path at a period of 1,100 ps, with the write stage's ring pointer updates as the tightest paths. It mapped the unit to 8,372 cells, about 1,300 more than a write stage that serves entry 0 only, because every skid entry has its own ring lookup and adders. The figures are estimates, because the SRAM has typical views only. The block's own run with scan flip-flops and real wire lengths decides.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - part
     - flip-flops
     - clock gates
   * - west input register and ``desc_ready``
     - 53
     - 1 (51 bits)
   * - skid buffer and its count
     - 176
     - 3 (58 bits each)
   * - per class, two read and two write offsets with laps, head and tail bank, two counts and the waiting flag
     - 8 x 59
     - none (no common enable over 16 bits)
   * - order bits and the pending order write
     - 523
     - 32 (16 bits each)
   * - P1 command and its valid bit
     - 34
     - 1 (33 bits)
   * - P2, error and drop pulses
     - 5
     -
   * - txd FIFO and its pointers
     - 162
     - 3 (52 bits each)
   * - east output register
     - 53
     - 1 (52 bits)
   * - total
     - 1,478
     - 41
