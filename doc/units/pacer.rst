Pacer
-----

The pacer (``psch_pacer``) turns the token clock into byte credit. A tick counter runs on ``token_clk``, its count crosses to ``clk`` in Gray code, and the core side adds ``TICK_CREDIT`` bytes to a signed bucket for every tick and takes each paced token's length plus ``OVERHEAD`` from it. The token output lets pull and repull tokens leave only while ``bucket_positive`` is high.

Tick counter and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~

The counter is a 4-bit Gray register in the token domain that steps at every ``token_clk`` edge, so it steps at 390.625 MHz. It is reset synchronously from its own reset synchronizer, which asserts as soon as ``token_rst_n`` falls and releases two ``token_clk`` edges after it rises. This register and ``token_rst_n`` are the only signals that cross to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - stage (``clk``)
     - contents
   * - synchronizer
     - two flip-flop stages for the Gray count (``psch_synchronizer``, 4 bits) and two for ``token_rst_n`` (1 bit)
   * - tick count
     - the synchronized count converted to binary
   * - tick
     - the baseline, the settle counter and the tick pulse
   * - step
     - the signed step and the two thresholds of the bucket update
   * - bucket
     - the bucket and its positive flag

Only one bit of the Gray count changes at a time, so each sample reads either the old or the new count. The baseline is the count that the core has credited so far. In each cycle where the tick count differs from the baseline, the core raises the tick pulse and steps the baseline by one. The count steps at most once per core cycle, since 390.625 MHz is below 800 MHz, so the baseline never falls behind by more than one. If it ever did, the difference would still be credited, one tick a cycle.

Token-domain reset
~~~~~~~~~~~~~~~~~~

A token reset clears the Gray count, and a jump such as 1101 to 0000 read as a normal step would credit up to 15 phantom ticks. The core therefore ignores ticks while its synchronized copy of ``token_rst_n`` is low and for three cycles after it rises, and meanwhile loads the tick count into the baseline at every edge, so the count that it reads after the three cycles is the new baseline. The bucket gains nothing over the reset, and queued pulls and tokens are kept. With pacing on, paced tokens therefore stop once the bucket is spent, and the interface specification bounds how many still leave. The settle counter is held at three while ``token_running`` is low and counts down from the first edge that sees it high, so ticks count again from the fifth ``clk`` edge after the pin rises: two for the synchronizer (three if its first stage goes metastable) and three for the hold-off.

A tick that the core had already seen before ``token_running`` fell still reaches the bucket, because the tick, step and bucket registers follow the compare. Counting from the fall of the pin, a Gray step is credited only if it reached the tick count register before the ignore did, and it lands in the bucket up to three edges later, so at most three ticks arrive after the fall (two without a metastable first stage).

The cleared count can never be credited. The token-domain synchronizer must assert before the counter clears, so the cleared count enters the core's Gray synchronizer no earlier than ``token_rst_n`` enters its own. The extra tick count register then puts the cleared count at the compare no earlier than the cycle in which the core sees the reset, even when the reset's first sample goes metastable and resolves late. When the reset ends the counter starts again from 0 with single steps, which would be harmless in any case, and the three cycles add margin.

The minimum length of ``token_rst_n`` in the interface specification is 4 cycles of ``token_clk`` (10.24 ns, about 8 core cycles). The counter clears at the first ``token_clk`` edge of the reset, and the core's synchronizer sees the low level for at least 7 core cycles, so no reset that meets the minimum can clear the counter unseen.

Core reset
~~~~~~~~~~

``rst`` clears both synchronizers, so the core side reads the token reset as asserted and a count of 0 until two edges after ``rst`` is released. The first real count then reaches the tick count register one edge later. The same settle counter, held at three during ``rst`` and while the synchronized token reset is seen, covers both, so the counter value at the core reset becomes the baseline and is never credited. The token-domain counter runs on through a core reset. After the core reset the bucket is 0 and ``bucket_positive`` is low while pacing is enabled, so the first paced token waits for the first credited tick.

Bucket arithmetic
~~~~~~~~~~~~~~~~~

The bucket B is a signed 21-bit register in bytes, 0 after the core reset. Each cycle the step stage registers the change that the tick and the charge of that cycle make,

- step = T - C, where T is ``TICK_CREDIT`` with a tick and 0 without, and C is ``charge_length`` + ``OVERHEAD`` with a charge and 0 without,

together with ``BURST_LIMIT`` - step and -step. At the next edge the bucket takes

- B' = min(B + step, ``BURST_LIMIT``),

if the cycle had a tick or a charge, and keeps its value otherwise. A charge and a tick in one cycle are therefore summed before the cap. The positive flag is set with B' > 0. Both compares run side by side with the add, as B > ``BURST_LIMIT`` - step and B > -step, so the loop holds one 22-bit add and two compares. A lowered ``BURST_LIMIT`` caps the bucket at its next tick or charge. ``BURST_LIMIT`` of 0 keeps the bucket at or below 0, which stops paced tokens.

A charge is a one-cycle pulse on ``charge_valid`` with the token's length in ``charge_length``, from the token output in the cycle after a paced token leaves its FIFO. It reaches the bucket two edges later, and the flag that the token output reads is one more edge on. Up to three paced tokens can therefore leave on one positive reading, so B can fall to about 1 - 3 x (16,383 + 255) = -49,913, well inside 21 bits. The long-run rate does not depend on this delay, because every token is charged exactly once.

A paced token leaves when the token output takes it from the paced FIFO, and it is charged for that. It then waits in the output register, or in the skid register behind a stalled token, until ``tok_ready`` takes it. The interface requires the block to hold valid and data until the transfer, so a waiting token is transferred whatever the bucket is by then. At most two tokens wait like this, so a stall on the east port only delays paced tokens and never adds to them. For example, three tokens that left on one positive reading can reach the port with the bucket far below zero when the first of them was long and ``tok_ready`` was low for a few cycles.

With ``CONTROL`` bit 0 clear, ``bucket_positive`` is high and charges are ignored. Ticks are still credited up to ``BURST_LIMIT``, so a bucket that was full when pacing is enabled allows one burst of that size.

Timing
~~~~~~

The token domain holds the 4-bit counter and its increment, with a period of 2.56 ns. The only path between the clocks is from the Gray register to the first synchronizer stage, which the constraints bound by one core period. In the core, the step stage has a three- or four-operand sum of at most 22 bits, and the bucket stage one add and two compares side by side.
