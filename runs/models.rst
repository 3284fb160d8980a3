Protocol models
===============

``make model`` runs the two Murphi models of ``model/murphi`` with rumur on 4
threads, each size under a limit of 300 s. The run from a clean build took
2 min 27 s, compile included, and every size ended with "No error found".

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
   * - messages, two entries a thread, one mailbox
     - 20,894
     - under 1 s
   * - messages, one entry a thread
     - 12,740
     - under 1 s
   * - messages, two mailboxes
     - 1,704
     - under 1 s
   * - pipeline, one bank of two words, two reads, two writebacks
     - 2,421,511
     - 30 s
   * - pipeline, one read, three writebacks
     - 615,666
     - 7 s
   * - pipeline, two banks of one word
     - 1,918,353
     - 25 s

A size with two reads and three writebacks (17,390,855 states, 227 s) passed
when run by hand but is left out of ``make model`` because it runs too close to
the limit. A first pipeline model with four reads and four writebacks a lane had
not finished after 254 million states in 10 minutes, so we cut it to overall
limits on the reads and writebacks that the PE sends.

``make -C model/murphi counterexamples`` turns one design rule off at a time and
passes only when the expected failure appears. All six appeared.

.. list-table::
   :header-rows: 1

   * - Rule turned off
     - What the model found
     - Testbench check
   * - one rotating head for all read resources (a pointer per mailbox instead)
     - two lanes each hold one of two mailboxes and neither finishes
     - run conflicts, two lanes on two mailboxes
   * - writes accepted whenever full is clear (the reference's rule instead)
     - two threads that write each other's entry first never reach their reads
     - run handshake, symmetric exchange
   * - two writes to one thread's entries conflict
     - two writes to one entry both accepted, one value lost
     - run handshake, two writers on one entry
   * - a counter of 1 also steps down on a refusal or an empty register
     - after the writeback ahead of a held one is refused, the PE withdraws the
       held one and the read waits forever
     - run ordering, withdrawn held writeback
   * - forwarding in the bank port
     - a read and a write of one word in one cycle return the old word
     - run ordering, same-cycle read and write
   * - side-effect operands only with all remaining operands
     - an entry is consumed and the request is then refused on an empty FIFO
     - run mailbox, pop race beside a full entry

The fourth finding changed the specification: the interface now states what a
read waits for when the writeback ahead of a held one is refused. The pipeline
bound for two lanes came out at 6 cycles for a read and 2 for a writeback (5
holds in every size that ``make model`` runs). The models also showed that a
thread which writes its own entry while another thread has filled it is refused
until it reads the entry itself, so software reads its own entry before writing
it again.
