Protocol models
===============

We keep two Murphi models of the path from admission to the egress port, and
check them with rumur (Debian package ``rumur``). ``messages.m`` follows one
egress port message by message, from the request for an end-to-end credit to
the last word of the cell. ``release.m`` follows the release pipeline of one
reorder port cycle by cycle. Both are kept small on purpose. Two sources, two
planes and a few slots are enough to make every pair of messages meet in
every order, and the search then covers all of them.

``make model`` (model/model.mk) generates each verifier with rumur, compiles
it with ``cc -O2 -mcx16``, and runs it for at most 300 s on 4 threads. It then
runs the fault variants listed under Results, one thread each, and fails if
any variant is not caught by the expected check. ``make model-traces`` copies
the counterexamples of the variants into model/murphi/traces, so the traces
there are generated files.

Message model
-------------

A source asks admission for a credit while one of its lanes is idle. The
answer takes a credit if one is free and BIST has not closed the port, otherwise
the source asks again later. With the credit the sprayer grants on an idle
lane, stamps the next sequence number of the source, and the cell enters its
plane. A grant may instead be an injected drop, which uses up the sequence
number and returns the credit at once. Each lane carries one cell at a time,
and cells on different planes arrive in any order, which is how cells of one
source overtake each other.

At the reorder port the header either takes a free slot or is dropped as late
(credit returned). The last data beat completes the slot. A complete slot
holding the expected number is released into the egress queue (one cell
leaving, one chosen next), and the expected number advances. The last word
frees the slot and returns the credit. The timeout advances the expected
number while no slot holds it and a later cell is stored. BIST closes
admission, waits for all credits and then runs and reopens.

A message that the receiving state does not expect (data for a slot that
is not filling, a header during BIST, a last word for a slot not in service)
is an error.

.. list-table::
   :header-rows: 1

   * - constant
     - model
     - design
   * - SOURCES
     - 2
     - 8
   * - PLANES
     - 2
     - 8
   * - POOL (slots and credits of the port)
     - 3
     - 32
   * - SEQ_SPACE
     - 8
     - 1024
   * - DROPS_PENDING (injected drops of one flow not yet declared lost)
     - 1
     - 32
   * - WINDOW (a cell is stored when (seq - expected) mod SEQ_SPACE < WINDOW)
     - 4
     - 64
   * - LAG_LIMIT (grants of a source while one of its cells is in transit)
     - 4
     - 960

To know whether a cell is live after the sequence numbers wrap, the model
keeps two ghost counts. ``ahead`` is the distance from the expected number to
the next number to be stamped, and each cell keeps ``span``, the number of
grants of its source since it was stamped. The cell is live while ``span <=
ahead``. LAG_LIMIT stands for the age limit of a cell in the core. A source
is not granted while one of its cells in transit is LAG_LIMIT grants old.

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - free credits + cells holding one = POOL
     - invariant ``credit conservation``
   * - a slot holds at most one cell, and data goes to the slot its header took
     - invariant ``one cell a slot``
   * - a stored cell is live and inside the window (nothing stranded, no
       header-arrived cell declared lost)
     - invariant ``no stranded slot``
   * - a released cell is exactly the expected one, so delivery per source is
       in sequence order and never repeated
     - assertion in the release
   * - each slot in service is queued once for the egress port
     - invariant ``slots in service are queued once``
   * - a late cell is stale, and a stored cell is not
     - assertions ``live cell dropped as late`` and ``stale cell stored``
   * - BIST never starts over a stored or arriving cell
     - assertion
   * - every slot is freed again
     - liveness (from every state a state with all slots free is reachable)
   * - no state without a successor
     - deadlock check (stuck)

Covers confirm that overtaking, late drops, timeouts, injected drops,
release while a cell leaves and BIST runs are all reached.

Left out: beats and lane credits (a cell's data is one message), plane
latency and contention, the round robin of the chooser (any eligible slot may
be released), other destinations, parity, the counters and resets.

Release model
-------------

Each step is one core_clk cycle. Its inputs are at most one grant, one header
and one row of data (four words, one in each bank), and one egress credit
pulse. The state holds the slot tags (valid, source, sequence number, words
written, in service), the expected number and timer of each source, the
chooser, and the egress stream.

The chooser works from a registered ready vector, which holds for every slot
whether it was complete, not in service and next in sequence in the previous
cycle. When the next register is empty it picks a ready slot, preferring the
source after the one it served last, marks the slot in service and advances
the expected number of its source in the same cycle. The next register moves
into the current register when the current cell's last word is read, or at
once when the port is idle. The current cell is read one word per egress
credit. The SRAM returns the word in the following cycle and the port
register sends it one cycle later. The slot is freed when its last word is
read, and the credit returns with ``egr_last``.

The timer of a source counts the cycles in which no slot, complete or
arriving, holds the expected number while a slot holds a later cell. In the
model it expires in the TIMEOUT-th such cycle and starts again from zero; the
design expires a cycle later and also waits on headers still to be checked
(rule 3). A header for the expected number in the cycle of expiry wins.

Sizes: 2 sources, 2 planes, 3 slots, sequence space 8 (window 3), TIMEOUT 2,
up to 2 egress credits held. Sequence numbers are renumbered after every
cycle so that each expected number is 0, which merges states that differ only
by a rotation of the sequence space.

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - a chosen slot is not in service and holds the expected number
     - assertions ``slot in service chosen again`` and ``chosen cell is not
       next in sequence``
   * - current and next hold distinct slots, both in service
     - invariant ``one cell in service a slot``
   * - an eligible cell is chosen by the second cycle in which the chooser
       has room and chooses nothing else
     - assertion ``eligible cell not chosen within two cycles``
   * - while the port holds a credit, a cell that has been eligible for three
       cycles means a word is read in this cycle (five cycles at the port)
     - assertion ``port idles while a cell has waited``
   * - credit conservation, no stranded slot, late and stale cells, every slot
       freed
     - as in the message model

The port check gives back-to-back cells for a single flow. A cell of the flow
becomes eligible when its predecessor is chosen, which is eight words before
the port needs it.

Left out: more than one header or data row in a cycle, write conflicts
between lanes on one bank, injected drops and BIST (both in the message
model), parity and counters.

Results
-------

Runs on 4 threads of the shared machine (the whole of ``make model`` takes
under two minutes):

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - messages
     - 1,042,862
     - 5,264,051
     - 21 s
   * - release
     - 248,052
     - 1,477,360
     - 33 s
   * - release with REFILL_ON_MOVE
     - 245,028
     - 1,463,920
     - 32 s

No error was found in either model as given. The message model was also run
once with two pending drops (WINDOW 5, LAG_LIMIT 3): 7,049,054 states in
223 s, no error. It is not part of ``make model`` because of its run time.

Each variant below changes one rule and must be caught. Its shortest
counterexample is in model/murphi/traces.

.. list-table::
   :header-rows: 1

   * - variant
     - caught by
     - steps
   * - ``MISSING_IF_INCOMPLETE``: missing means no complete cell holds the
       expected number
     - ``no stranded slot``
     - 9
   * - ``TIMEOUT_RETURNS_CREDIT``: the timeout also returns a credit
     - ``credit conservation``
     - 8
   * - WINDOW equal to POOL (32 in the design)
     - ``live cell dropped as late``
     - 15
   * - LAG_LIMIT one above SEQ_SPACE - WINDOW
     - ``stale cell stored``
     - 25
   * - ``HEADER_WINS_EXPIRY`` off: an expiry in the cycle of the expected
       header still advances
     - ``no stranded slot``
     - 5
   * - ``REFILL_ON_MOVE`` without ``MASK_LAST_CHOICE``
     - ``slot in service chosen again``
     - 7
   * - ``LOAD_AT_LAST_WORD`` off: next moves into current only when the port
       is idle
     - ``port idles while a cell has waited``
     - 16

In the first variant a header for the expected number has taken a slot and
its data is still arriving when the timer expires. The expected number moves
past the slot, which is then never released and never returns its credit, so
BIST on the port would wait forever.

In the third variant one cell of a source is in transit and one is stored,
an injected drop returns its credit at once, and the next cell uses that
credit. It arrives POOL numbers ahead of the expected one and is dropped as
late although nothing declared it lost. In the design this follows any drop
injected into a busy flow. While the gap waits for the timeout nothing of the
flow is released, the flow takes all 32 credits within about 130 cycles, and
the 32nd cell after the gap is late. Its credit comes back at once, so every
cell granted until the timeout is late too. Once the timeout fires, the
expected number stops at the first of these cells, and every later cell of
the flow is late until the sequence numbers wrap.

Without ``LOAD_AT_LAST_WORD`` each cell costs a ninth cycle, and the port
carries at most 8/9 of a word a cycle.

Rules for the specification
---------------------------

The models fix the following rules. Each must be stated in the interface
page or the unit contracts before the reorder RTL is signed off.

1. A cell is stored when ``(seq - expected) mod 1024`` is below 64, twice the
   number of slots, and is late from 64. At most 32 injected drops of one
   source and destination may be pending (granted and not yet counted in
   LOST). Slots are never short, since every stored cell holds a credit. A
   slot tag must keep at least six bits of the sequence number, because two
   stored cells of one source can then be 32 apart.
2. A stale cell is dropped as late as long as it is at most 1024 - 64 = 960
   numbers behind the expected one.
3. "Missing" means that no slot, complete or still arriving, holds the
   expected number. The timer runs in the cycles in which the expected
   number is missing and a slot holds a cell 1 to 63 ahead. The cell is
   declared lost in the (TIMEOUT+1)-th cycle in which the timer runs, the
   timer restarts, and it is cleared when the condition drops. Two losses
   of one source are at least max(TIMEOUT+1, 4) cycles apart. The expiry
   also waits while a header of that source is waiting to be checked at the
   port's plane inputs, and while a release or another source's expiry
   takes that cycle. A header for the expected number in the cycle of
   expiry wins.
4. The credit of a cell comes back exactly once: at ``egr_last``, in the cycle
   of an injected drop's grant, or at the header of a late cell. The timeout
   returns none.
5. The slot is freed in the cycle its last word is read from the SRAM. The
   credit follows with ``egr_last`` two cycles later.
6. The ready vector of the chooser may be registered. A cell is then chosen
   in the cycle after it becomes eligible. If the next register is refilled in
   the cycle it moves into current, the slot chosen in the previous cycle
   must be masked, because the registered vector still shows it ready.
7. The next register moves into current in the cycle the last word of the
   current cell is read.
8. BIST close acts on admission. A credit taken before the close still leads
   to a grant, and the waiting state covers that cell. "No further grant for
   that destination" should read "no further admission".

The bound that matters is the number of cells of the flow granted while one
cell is in the core, which must stay below 960. Grants to one port are at
least four cycles apart, so a header checked within 3,840 cycles of its
grant can't alias, whatever TIMEOUT is and however many late drops return
credits early. *Interface of duitama-bfe*, section "Reorder window", states
the bound and its condition: at BUF_DEPTH 16, while the ingress block keeps
its 256-cycle rule, a header is checked within 3,720 cycles of its grant,
by the count in *Specification of duitama-bfe*, section "Reorder window".
