Bank loop model
===============

The Murphi model in ``model/bank_loop.m`` steps one bank cycle by cycle through
its queue, read and write slots, SRAM, capture register, add stage and write
stage, with the forward select exactly as specified. The readout sweep starts
on an empty queue and pipeline, holds the dispatcher and writes zeros through
the write stage. A BIST write bypasses the write stage and clears the valid.
You run it with ``make model``, which builds each variant below with rumur and
``cc -O2 -mcx16`` in ``build/model``. A run is stopped after 5 minutes, and the
set takes about 9 minutes on 4 threads.

The model has two words of two lanes, 2-bit counters that saturate at -2 and
+1, and a queue of two entries. With 3-bit counters it runs past 5 minutes and
more than 24 million states. Each update must produce its counter's saturating
sum in arrival order, and every readout must equal these sums. At quiescence
the memory must equal them with no update outstanding. With the source silent
and the port ready, the bank must drain and finish its request within 15 cycles
from every state.

An update enters the reference as it enters the queue. A bank operation starts
at the edge after the last write, and the readout's zero write sets the valid
as a result does. The port may stall in any read slot and the sender's tail may
last any number of cycles. Updates follow a BIST write without the automatic
clear, so the valid clearing is checked on its own. The model leaves out the
other banks, the dispatcher's credits, the event path, resets, ``RO_LAST``, the
March sequence and the real widths.

=======  ===========================================  ==============  =========  ====
Variant  Change (``VARIANT`` in the model)            Result          States     Time
=======  ===========================================  ==============  =========  ====
0        none                                         pass            5,462,001  75 s
1        valid never lapses, BIST leaves it set       counterexample
2        valid never lapses, readout bypasses stage   counterexample
3        BIST write leaves the valid set              pass            5,462,001  76 s
4        valid never lapses                           pass            5,142,257  80 s
5        readout bypasses the write stage             pass            5,461,969  75 s
6        no forward path                              counterexample
=======  ===========================================  ==============  =========  ====

Any one part of the fix of finding R4 in the design review can be removed
without a failure, and a BIST write never finds the valid set. Variant 2 is the
R4 case. A delayed update leaves word 0 at -1, the readout writes zero past the
write stage, and the first update of the next frame reads 0 but forwards -1, so
it writes -2 instead of -1. The ``single_bank`` run covers it by updating one
word last in one frame and first in the next after a readout, and covers
variant 6 with back-to-back updates to one word. Variant 1 needs a BIST write
that no clear follows, which the chip never performs, so the ``bist`` run
covers only a word updated last before BIST and first after the automatic
clear.
