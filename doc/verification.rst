Verification
============

Testbench
---------

The top-level testbench ``javelin_tb`` (``tb/javelin_tb.sv``) drives the pins of
``javelin`` with its four quadrants in place and checks every vault output
against a reference model (``tb/ref_model.sv``). Both were written from the
specification, not from the RTL. The model watches the flits that each link
accepts at its pins and predicts what the vaults must see. It never looks
inside the design.

How to run it
~~~~~~~~~~~~~

The bench runs in Verilator with ``--binary --timing``, from the root of the
repository, once for each entry of ``plusargs`` in ``design.json``. The sign-off
command does this with ``signoff run signoff/javelin.toml --only bench``. To run
it by hand, compile ``rtl/common/jv_pkg.sv``, then every other file under
``rtl/``, ``tb/models/fakeregfile_128x64.sv``, the cell models that
``scripts/cell_models.sh`` writes, ``tb/ref_model.sv`` and ``tb/javelin_tb.sv``,
with ``--top-module javelin_tb``, and start the binary with one entry, for
example ``+test=picks +seed=2 +period_ns=1.111``. The last line of a passing
run is ``BENCH PASS``. A failing check prints ``BENCH FAIL``, the simulation
time and the reason, and stops the run. Each phase prints one line as it ends.
The twelve runs take about 16 s together on this machine, of which the
registers run with the paused write takes 6.6 s, and the sign-off bench check, compile included, about 90 s
with three jobs.

``+period_ns`` sets the period of ``cclk_a``. The other clocks run at their
specified periods: ``cclk_b`` 1.667 ns, ``lclk0`` to ``lclk3`` 1.0 ns (2.0 ns
in ``test=f2``) and ``sclk`` 10 ns (only in ``test=shift``). Both core clock
sources run in every run. The link clocks start at phases drawn from
``+seed``, so the link and core clocks meet at a different phase in every
cycle. In ``test=order`` all four link clocks take the phase of ``lclk0``, for
the reason given under `Pick order`_.

Every run starts from the state that the simulator gives, with every input
driven from time 0 and every reset asserted. Nothing is judged until the
resets have had 12 cycles of the slower clock to act. The design's own
assertions are turned off at time 0 and on again when the first reset is
released, and they stay on through every later reset. Their guard is the local
synchronized reset, which starts at a random value in gate simulation, so
without this they would judge state that no reset has cleared. A watchdog
stops a run that has not finished after 12 us of simulated time (25 us for
``test=picks`` and ``test=shift``, 40 us for ``test=order`` and 120 us for
``test=registers +then=late_data``).

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - entry
     - what it does
     - what it checks beyond the model
   * - ``test=workload``
     - F1. All four links send reads spread over every vault and bank. Then,
       in four rounds, link *r* alternates between the first two vaults of
       one quadrant while link *r* + 1 reads the four vaults of another, so
       every link runs both patterns. Then eight uncontended reads, writes
       spread over every vault at full offered rate, and all four links
       reading vault 5. Class 0 is cut to 24 cycles in the last phase, so
       the throttle acts. Random ``bank_closed`` pulses run throughout.
     - Every link accepts the spread reads and both patterns at 1,000
       permille (design review R1 and R7) and the spread writes at 800 or
       more. Prints the four workload figures.
   * - ``test=order``
     - F1, every link on one clock. Links 1 to 3 keep one row open at vault
       6, so that other rows starve until urgent. Link 0 sends a read and
       then an urgent read of the same address, and later a write and an
       urgent read of one address. Four reads follow writes at vaults that
       are still receiving another stream. Then each link in turn sends a
       write and 40 reads of its address behind three writes of the other
       links, first on one lane that stays on its side of the band and then
       on each of its four lanes that cross it. Then 256 effective-deadline
       cases (see below), and the same 256 cases again with the read sent in
       the link cycle of the rivals' last data flits, so that the rivals'
       class 1 deadlines equal the inherited one. Last, all links send reads
       and writes over eight addresses at two vaults.
     - The urgent read is not late (effective deadline). The write that
       blocks an urgent read issues within 48 cycles of the read. Every read
       after a write finds that write's data (design review R2). A link held
       by a same-address write holds at least 21 reads, or 23 on a lane that
       crosses the band, and every pick of the effective-deadline cases is
       judged against the pick rule. Each of the 256 tied cases must decide
       one pick between the inherited deadline and an equal one, which the
       heir wins on age.
   * - ``test=picks``, ``test=picks +seed=2``
     - F1, throttle off, urgent floor 100, class budgets 8, 56, 3,000 and
       4,000 cycles. All four links load one vault at a time, in turn at
       every vault: two reads, then 12 row hits and misses over four bank
       groups with rows 0 and 1, then a mix of classes with same-address
       repeats, then three urgent reads each followed by a pair in which an
       older request takes the deadline of a younger class 1 request. Then
       writes alone at eight vaults at a time, so the write limit holds them
       and each retiring write leaves one pick among the waiting writes.
       Then each link in turn sends every vault of one quadrant two writes
       and reads of both addresses, twice, so each read reaches its queue
       while its write is outstanding, in every place of the vault's table
       of outstanding writes. Last, the row table (see below). Random
       ``bank_closed`` pulses run throughout, except in the row table.
     - Every pick is judged against the pick rule (see `Pick order`_). In
       the row table every bank of every vault decides one pick by its open
       row.
   * - ``test=resets``
     - F1, with reads and writes on every link throughout. The first reset
       is held for exactly the minimum length. Then 30 resets of the minimum
       length (a link alone, the core alone, the core and a link together),
       asserted 0 to 9 link cycles after a transfer, then every reset
       together. Last, budgets of 2 and 4,000 cycles are written and link 2
       is reset alone, then the core is reset alone.
     - A register read that is pending across each core reset is served
       after it ends. After the link reset, class 0 reads are late and
       class 1 reads are not. After the core reset, ``BUDGET0`` reads 64 and
       class 0 reads are not late.
   * - ``test=link_reset``
     - F1. Link 0 is reset after each of the five flits of a write, while
       links 1 to 3 carry traffic. After each reset, link 0 writes and reads
       back six addresses. Last, link 0 sends 80 writes in a row (design
       review R3).
     - Every later write and read is checked by the model.
   * - ``test=core_reset``
     - F1, writes and reads on every link. A core reset after each of the
       five flits of a write (design review R4), then a core reset at each of
       the 16 beats of a write stream, swept from the first beat. Last, the
       test for counterexample M1 of the message model, in three rounds:
       every link is left with an odd number of headers since its last
       reset, and then the core, every link, or the core and every link are
       reset. After each reset every link sends one read alone, and then a
       write and a read of one address.
     - ``MISS_THRESHOLD``, written to 3 before each of the first five resets,
       reads 8 after it. In the M1 rounds each lone read issues within 40
       core cycles, which it can only do if the ingress and the dispatch
       both start again at descriptor FIFO 0, and each read finds its link's
       write.
   * - ``test=registers``
     - F1. Every register after reset, then writes and reads of every
       writable register, the address bits 1:0, writes to read-only
       registers and 14 unmapped addresses. Then six late commands from link 1
       in one epoch at a vault that link 2 uses more, a throttled epoch with
       link 2 at full rate, and an epoch with a miss threshold of 0.
     - Reset values, stored bits, unmapped addresses read 0 and alias
       nothing, ``TIMESTAMP`` counts core cycles (within 4), ``THROTTLE``
       reads 0x12 and ``MISSES1`` reads 6 after the first epoch, link 2
       issues at most 104 commands in 400 throttled cycles, and a threshold
       of 0 throttles nothing.
   * - ``+then=late_data`` (in the ``test=registers`` run)
     - F1, after ``test=registers``. Budget 0 for class 0 and 200 for the
       others, floor 4,095, miss threshold 0. Link 0 sends a write header to
       vault 9 and holds its data for 29,100 core cycles. From cycle 29,000
       links 1 and 2 send urgent class 1 writes to vault 9 back to back, and
       link 0 then sends its four data flits. A second case has floor 16,
       budget 100 for every class and the data 40,000 cycles after the
       header, with no other traffic.
     - Link 0's write issues within 48 core cycles of its last data flit in
       both cases: with ``late`` at 1 and one miss in ``MISSES0`` in the
       first, with ``late`` at 0 and no miss in the second. With the write
       stamped at its header, the first case fails, because the deadline
       compare has wrapped and the write is no longer urgent.
   * - ``test=bursts``
     - F1. Eight rounds of six-write bursts on all four links, each link
       starting at a different cycle (design review R13). Then all four
       links write to the twelve vaults of quadrants 0 to 2 for 1,600 core
       cycles, faster than those vaults drain, so each link holds about 40
       writes at once. The flood then goes on for 1,000 cycles with two
       writes in a row to each of those vaults that lies across the band
       from the link, so that the relays fill with writes while most slots
       are held. Last, for 400 cycles, links 0 and 1 write local vaults 0 and
       1 of quadrant 3 and links 2 and 3 those of quadrant 1, which fills the
       relays that the flood does not reach.
     - Each burst is accepted at 800 permille or more. The run prints the
       most writes that each link held.
   * - ``test=f2``
     - F2 from time 0 (``cclk_sel`` at 1, links at 2.0 ns). Spread reads, spread
       writes, five rounds of bursts and the eight-address mix.
     - Reads are accepted at 1,000 permille, writes and bursts at 800 or more.
   * - ``test=switch``
     - Starts in F1 with the throttle disabled. All links read vault 3 and
       write elsewhere, so vault outputs change in every core cycle. The
       select moves to CCLK_B and back, in mid-traffic.
     - See `Clock switch`_.
   * - ``test=shift``
     - ``test_mode`` at 1 from time 0, so ``sclk`` clocks every domain. Reads,
       writes and the eight-address mix, checked by the model. ``scan_en``
       stays 0.
     - ``ID`` reads correctly.

Every run ends with ``FIGURE cycles`` (core cycles simulated) and the number of
reads and writes that the model checked. The runs also print these lines:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - run
     - line
     - last result
   * - ``test=workload``
     - ``reads:``, ``pair:`` (four rounds), ``writes:``, accepted permille
       per link; ``latency:``; ``hot vault 5:``; ``throttle status``, with
       the late commands per link
     - 1,000 on every link for reads and both patterns, 900 for writes,
       10 cycles, 1,000
   * - ``test=order``
     - ``stall:``, the most requests each link held;
       ``effective deadlines:``, after each quarter of the cases, the picks decided and
       how many of them involved an inherited deadline or a tie
     - 21 on every link, 23 on each of the 16 lanes across the band; 1,017
       picks decided in the first 256 cases, 255 of them with an inherited
       deadline and none with a tie; every one of the 256 tied cases decided
       with a tie
   * - ``test=picks``
     - ``row table:``, picks decided in the row table; ``picks:``, picks
       judged, and picks that the rule decided among two or more candidates
     - 256 (258 with ``+seed=2``); 3,904 judged, 1,390 decided (1,377)
   * - ``test=core_reset``
     - ``M1:``, one line for each round
     -
   * - ``test=registers``
     - ``throttle:``, commands of link 2 in 400 throttled cycles;
       ``paused write:``, core cycles from the last data flit to the issue
     - 98; 19
   * - ``test=bursts``
     - ``burst``, accepted permille per link; ``slots:`` and ``relays:``
       (two lines), the most writes that each link held
     - 47, 45, 49 and 46 writes; 46, 48, 50 and 47; 34, 35, 38 and 34

The workload figures are taken as follows. Acceptance is the number of flits
transferred per link cycle over 1,000 link cycles after 300 cycles of warm-up,
the lowest of the four links (``read_accept_permille``,
``write_accept_permille``). The bench offers a flit in every cycle, so the write
figure shows how far above four in five the design can go.
``vault_issue_permille`` is the share of 500 core cycles, after 200 cycles of
warm-up, in which vault 5 carries a command. ``read_latency_cycles`` is the
largest of eight uncontended reads, from the rising edge of the link cycle in
which the flit transfers to the core edge that puts the command on the vault
pins, divided by the core period and rounded up. The bench fails on the two
acceptance figures, which the specification states for every link, but not on
the issue share and the latency, which the sign-off limits hold as goals.

Reads held behind a write
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``test=order`` each link in turn writes one address at a vault and then
sends 40 reads of it. Three writes of the other links are already there, so
the write's stream starts late and every read waits for its last beat. The
link then holds its queue (2 entries), its crossbar lane (2), both head
registers and the two descriptor FIFOs. Ready falls as soon as either FIFO is
full, and the next header goes to the other FIFO, so one place stays free. The
link must therefore hold at least 2 + 2 + 2 + 8 + 7 = 21 reads before its
stream ends, counted as requests that it accepted and that have not issued.

Link *n* is first stalled at vault 4\ *n* + 1, on a lane that stays on its
side of the band. The test is then repeated on each of the 16 lanes that cross
the band, with link *s* writing vault 4\ *q* + *l* + 2(*s* mod 2) for each
quadrant *q* across the band and each lane *l*. The lane's queue holds two
blocked reads and has no credit, the lane fills, and its relay fills behind it
with ``desc_out_ready`` low. The link must then hold 2 more reads, 23 in all.
Because the count can reach 23 only with both relay places taken, the run
shows that every relay has been full and has held its ready low. When the
stream ends, the 40 reads must issue in arrival order with no read lost or
repeated, which the model checks.

Effective deadlines across links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case of ``test=order`` takes 42 link cycles at one vault and starts with
one write from every link, which fills the vault's table of outstanding
writes. The writes that follow wait, and each retiring write then lets one of
them through by the pick rule. With the urgent floor at 100 and budgets of 8,
40, 70 and 4,000 cycles for classes 0 to 3, the heir link sends an urgent
class 0 write and a class 3 write to address *X*, in either order, so that the
class 3 write sits in queue place 0 or 1. About 20 link cycles later it sends a
class 1 read of *X*, and in the same link cycle each other link sends a class 1
write, with a class 2 write five link cycles before or after it. The first
retire takes the class 0 write, the read of *X* takes its place, and the older
write inherits the read's deadline. The rivals' writes are stamped at their
last data flits, four link cycles after the read, so the inherited deadline is
the earliest and the class 3 write must win the second retire.

The 256 cases then run again with the read sent four link cycles later, in the
link cycle of the rivals' last data flits. The three rival deadlines then equal
the inherited one, and the class 3 write must win on age. The cases cover every
vault, every link as heir, both queue places of the heir and both orders of the
rivals, so each pair of queue entries from two links meets with an inherited
deadline both earlier than and equal to the other entry's. The run prints how
many picks the rule decided, how many of them involved an inherited deadline,
and how many a tie.

Row table
~~~~~~~~~

The last part of ``test=picks`` takes 50 link cycles per case, four cases at
each vault. Each case works on five banks, 4\ *g* to 4\ *g* + 4 (modulo 16) in
case *g*. One link opens them with reads of rows that no earlier case used.
Every link then puts one write to a sixth bank into the vault's table of
outstanding writes, and the next link sends a write to each of the five open
rows. These writes wait for retiring writes, two at a time in their queue, and
both are row hits, so each retire must take the older one. The open row of each
of the first four banks thus decides one pick, and over the four cases every
bank of every vault does.

What the model checks
~~~~~~~~~~~~~~~~~~~~~

The model decodes every header that a link accepts and collects the four data
flits of each write. Each cycle it checks every vault's command word and beat:

- every request issues exactly once, at the vault of its header, with its
  source, class, bank, row, column, tag and kind;
- bits 63:47 are 0, fields 12:5 and 46:35 are 0 without ``cmd_valid``, and
  ``wdata_last`` comes only with ``wdata_valid``;
- requests of one link to one address issue in arrival order, and none
  reaches the pins earlier than two cycles after the last beat of an earlier
  write of its link to that address;
- no write is picked in a cycle in which its vault has four outstanding
  writes, each outstanding from the cycle after its own pick to the end of
  the cycle of its last beat;
- each write's 16 beats match its flits, in issue order at each vault, the
  first at least two cycles after the command and the rest in consecutive
  cycles, with ``wdata_last`` on the 16th;
- the ``late`` flag agrees with the class budget in force when the request was
  stamped (a read at its header, a write at its last data flit), as below;
- every request that a link accepted issues by the end of the run, and every
  stream completes.

The model does not know the timestamp that the ingress stamped, only the core
cycle in which the stamping flit was accepted. It allows the stamped timestamp to lie
from 4 cycles ahead of that count to 8 cycles behind it. A command that issues
*E* core cycles after acceptance with budget *B* must be late when *E* − 4 > *B*
and must not be late when *E* + 8 ≤ *B*. Between the two either value is
accepted.

The model keeps a memory per vault address. A write updates it when its last
beat leaves, and a read records the write whose data it would return. The
directed tests compare that record with the write they expect.

Pick order
~~~~~~~~~~

In ``test=picks``, and in the effective-deadline cases of ``test=order``, the
model also judges every pick at every vault. A command at the pins in cycle *T*
was picked in cycle *T* − 1, and the model rebuilds what that pick saw: the
open row of each bank from the earlier commands and the ``bank_closed``
inputs, the outstanding writes, the blocked requests, and each request's
effective deadline and urgent flag. It cannot see when a request reaches its
queue, so it bounds that cycle from both sides with these figures:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - bound
     - core cycles
   * - header transfer to the first cycle a read can be picked
     - at least 6 (7)
   * - last flit of a write to the first cycle it can be picked
     - at least 4 (5)
   * - last flit to the dispatch, on a path that nothing holds up
     - at most 13 (12)
   * - dispatch to the next in the same link, read or write
     - at most 2 or 6
   * - dispatch to the first pick, with a credit
     - at most 2 (3)
   * - an issue to the pick of the request that takes its place
     - exactly 3

The figures in parentheses hold on the 16 lanes whose source link and
destination quadrant lie on opposite sides of the band, where the relay adds
one core cycle between the dispatch and the lane. The dispatch bound is the
16-cycle latency limit less the relay, lane, queue and pick stages, so it is
one cycle shorter on those lanes. A request enters its queue after the one
ahead of it in its lane, and only when the issue that leaves fewer than
``QUEUE_DEPTH`` older requests of its link in the queue has happened. It
leaves the dispatch at the latest one cycle after the request two ahead of it
in its lane reaches its queue, or in that same cycle on a lane with a relay,
because that request frees its relay place a cycle before it leaves the lane.
The refill loop passes through no relay and is 3 cycles on every lane. For the
urgent flag the stamp window is widened to 10 cycles behind and 6 ahead, so the
flag may move by a cycle without a failure.

A request's effective deadline is the earliest of its own deadline and those
of the younger requests of its link to its address that were written into
their queue at least two cycles before the pick. The model takes the deadline of every such
request that has certainly arrived, and allows for those that may have.

Deadlines are compared in two ways. Two stamps of one link differ by the core
cycles between the two transfers, rounded up or down, because the link samples
one count of core cycles through one synchronizer. In ``test=order`` the same
holds for any two links, because they run on one clock and every quadrant
stamps in the same way. Where neither budget has changed in the last 40 cycles,
the model therefore compares two such deadlines exactly, tells an equal
deadline from a nearly equal one, and gives a tie to the older entry. Any other
two deadlines are compared by their stamp windows, and only a difference
larger than the windows decides.

A request is certainly a candidate when its upper bound has passed, it is not
blocked and, for a write, its vault has fewer than four outstanding writes. A
pick fails when every timing inside the bounds gives another answer: a certain
urgent candidate has the certainly earlier effective deadline, or, with no
certain urgent candidate, a certain row hit or, with no hit, a certain
candidate is certainly older. A vault that picks nothing while it has a certain
candidate also fails. A request picked before its lower bound, while blocked,
or beyond the write limit fails as well. After each pick, a request that would
have won had it been in its queue is taken to have arrived later, which
narrows the bounds for the next picks.

Where the specification leaves the order free, the model accepts any order.
Requests from different links may issue in any order when their arrival order
and deadlines cannot be told apart within the bounds, and the pick rule itself
decides between one link's requests to different addresses.

Resets as the model sees them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link reset may drop every request of that link that has not issued. Such a
request may still issue once, with correct fields, but never after a younger
request of its link to the same address. A write whose packet the reset cut
must never issue.

A core reset drops every request that has not issued, and none of them may
issue after the reset ends. A write packet that the core reset cut must never
issue, because the ingress discards the rest of it. While ``core_rst_n`` has been
low for 8 core cycles, every vault output must be 0. After the reset ends,
every vault must show ``abort`` within 10 core cycles, with nothing before it,
and the model then drops every stream that had not completed.

The bench itself checks the ports in reset. ``link<n>_ready`` must be low from
4 link cycles after ``link<n>_rst_n`` falls, and from 12 cycles of the slower
clock after ``core_rst_n`` falls, until 2 such cycles after the pin rises.
``reg_ack`` must be low from 6 core cycles after ``core_rst_n`` falls until 2
core cycles after it rises. These bounds allow for the two-stage
synchronizers and the core reset's distribution registers. Each reset is held
for 32 cycles of the slower clock, the specified minimum. During every reset
the links keep offering a flit, so the first cycle in which ready returns
carries a transfer.

Clock switch
~~~~~~~~~~~~

During ``test=switch`` the model samples each vault whenever its outputs
change, because no bench clock follows CCLK through the switch. The bench
records the time of every change. Two changes closer than one CCLK_A period
less 3 ps mean a CCLK pulse shorter than half the faster period (555.6 ps).
Every change must fall on a rising edge of ``cclk_a`` or ``cclk_b``. After the
select changes, the outputs must follow the new source within 9 periods of
CCLK_B (eight cycles of the slower clock, plus one cycle for the first command
to appear), and must never follow the old source again.

Mutant check
~~~~~~~~~~~~

The last sign-off mutant check caught 28 of the 30 mutants drawn over all
modules and 19 of the 20 drawn in control logic, with one more in each draw
proved equivalent. These three survived:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no test catches it
   * - bit 6 of the deadline difference inverted in the vault queue's
       compare of a new descriptor
     - Only the sign bit of the difference is read, so the mutant changes no
       output. The equivalence proof did not finish within its time limit.
   * - the ingress room count of descriptor FIFO 0 taking every header in
       flight as its own
     - Ready falls one cycle early now and then, while FIFO 0 is nearly
       full. The FIFOs still fill to the same 21 reads behind a stalled queue,
       and every acceptance rate stays at its value.
   * - the round-robin pointer of the write-flit arbiter for quadrant port 2
       cleared in every cycle without a pick
     - It changes only which vault gets a flit first among flits of equal
       rank. The specification leaves that order free, and streams stay
       gap-free and in order.

Two more that survived an earlier draw are caught by the tied cases of
``test=order``. Each was made by hand in its one instance, in a copy of the
RTL, and ``test=order`` failed on the copy and passed on the unchanged RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - how ``test=order`` catches it
   * - the timestamp synchronizer of quadrant 3's ingress one stage short
     - Link 3 stamps from a count about one core cycle later than the other
       links. That still lies inside the stamp window, but in ``test=order``
       every link runs on one clock and the model takes stamps of one link
       cycle as equal (see `Pick order`_). In a tied case with link 3 as
       heir, its inherited deadline is one cycle later than the rivals', a
       rival wins the second retire, and the model fails the pick
       (``vault 15 picked link 2 ..., but link 3 ... goes first``).
   * - the equal-deadline flag between queue entries 2 and 7 of vault 10
       (link 1 place 0, link 3 place 1) stuck at 0
     - When link 3's write in place 0 inherits the deadline of its read in
       place 1, the vault takes link 1's equal deadline as the earlier one,
       while the other rivals still lose to link 3 on age. The deadline
       order then has no earliest urgent entry, and the vault issues nothing
       (``vault 10 issued nothing in pick ... although ... was a
       candidate``).

What the bench does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The pick rule is judged only in ``test=picks`` and in the effective-deadline
  cases of ``test=order``, and there only where the bounds of `Pick order`_
  leave one answer. Picks among requests that arrived within a few cycles of
  each other, or whose deadlines lie within the stamp windows of each other on
  different clocks, pass either way. A pick in the cycle after a
  ``bank_closed`` pulse may see that bank open or closed.
- The pick bounds leave a few cycles of slack on every path, so the relay
  delay itself is not seen by the pick check. With the relays taken out, or
  with a second relay in series on every lane across the band, the pick
  check still passes in ``test=picks`` and in the effective-deadline cases.
  The relay delay is seen only in ``read_latency_cycles``, and its depth in
  the reads held behind a write.
- Ready is judged by the acceptance rates, by the reads held behind a write
  and by the reset bounds, not cycle by cycle, so a room count that drops
  ``link_ready`` one cycle early now and then is not seen.
- The stamp is known only within its window against the core count. A
  timestamp synchronizer one stage short in one quadrant stamps differently
  from the other quadrants on one clock and is seen in ``test=order``, but one
  stage short or long in every quadrant is not.
- The order of flit reads at the top is seen only through gap-free streams
  and the data, so which vault a quadrant port serves first among flits of
  equal rank is not checked.
- With no way to stall the vaults, at most about 50 writes of one link are
  held at once, so the highest buffer slots are never used. A write with a
  slot number of 32 or more reaches the second place of a relay only a few
  times in ``test=bursts``, and in only 5 of the 16 relays, so a stuck upper
  slot bit there is seen in those relays alone. A slot that a
  link reset fails to return cannot be seen at the pins, so
  ``test=link_reset`` shows only that later writes keep completing with
  correct data.
- The throttle decision is checked in one arranged epoch, not in every epoch.
  The exact epoch boundary is known only to within the core reset's
  synchronizer delay.
- In ``test=switch`` two identical words in consecutive cycles at one vault
  cannot be told apart, and the ``late`` flag and the two-cycle gap before a
  stream are not checked.
- Pulse widths are seen only through vault output timing. The pulse at each
  quadrant's ``cclk`` pin and the routed netlist are covered by the
  clock-switch simulation.
- Scan shift is not exercised. ``scan_en`` stays 0 in every run.

Protocol models
---------------

Two Murphi models check the request protocol at the smallest size at which
requests collide. ``model/messages.m`` follows each request as messages between
the units, from the link pins to the vault pins, including the write data and
both kinds of reset. ``model/pick.m`` runs one vault's queues and scheduler
cycle by cycle with every table that the pick reads. Both are checked by Rumur
outside CI.

Running the models
~~~~~~~~~~~~~~~~~~

Run ``make -C model``. It generates C with ``rumur``, compiles it with
``cc -O2 -mcx16 -march=x86-64``, and runs each checker with four threads and a
limit of 300 s. Outputs and logs go to ``build/model/``. Each model prints one
line, ``PASS`` with its state count or ``FAIL`` with the first error, and the
make fails if either model fails. A time-out or a crash is a failure. The
counterexample trace is in ``build/model/NAME.log``.

The checkers run without state packing and without scalarset schedules, to
save time. A trace may therefore show a scalarset value (a link, slot, address
or row) renamed from one step to the next. To read such a trace, run
``make -C model clean`` and then
``make -C model RUMUR_FLAGS='--threads 4 --deadlock-detection stuck'``.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - time
   * - ``messages``, as first specified
     - fails, counterexample M1
     - 900 to 2,500 before the error
     - under 1 s (4 threads)
   * - ``messages``, as now specified (fix for M1)
     - passes
     - 8,509,250
     - about 2 min (4 threads)
   * - ``pick``, with the vault queue timing of the current specification
     - passes
     - 5,186,633
     - 233 s (2 threads)

The message model
~~~~~~~~~~~~~~~~~

Each rule is one message or one step of one unit, and the rules interleave
freely, so every order of events between the clock domains is explored. The
host of each link sends headers and data flits whenever ``link_ready`` allows.
The ingress writes descriptor FIFO *k* mod 2 and the data FIFO, the dispatch
pops the FIFOs in turn, holds each write until it has taken a slot and filled
it, and sends descriptors into the crossbar lane. The lane head enters the vault
queue when the channel register holds a credit, and the credit comes back as a
separate message after the issue. The scheduler issues any candidate, which
covers every order that the pick rules can produce. An issued write starts a
stream at the top, whose flits go to the vault port against flit credits, and
the vault checks every flit it receives. Each reset is a rule that can fire in
any state.

A message that its receiver does not expect in its state is an error: a
descriptor for a full queue, a credit above the queue depth, a flit for a full
port or a write with no stream, a slot handed out while in use, returned while
free, or read while not streaming.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - no slot is reused before its stream ends
     - a ghost owner per slot (free, filling, committed, streaming) must agree
       with the free list at every step, and every slot in use belongs to
       exactly one write
   * - no credit is created or lost
     - queue credits plus credits in flight plus queue entries equal
       ``QUEUE_DEPTH`` for each link, and the same holds for the flit credits
       of the vault port
   * - the vault gets the data of the write it issued
     - each flit carries its write's data bit and index, which must match the
       oldest outstanding write at the vault, with ``wdata_last`` on the last
       flit
   * - same-link same-address order
     - each request counts the older requests of its link and address that
       have not issued, and must count none when it issues
   * - a read sees the write before it
     - each read counts the older writes of its link and address whose last
       beat has not left, and must count none when it issues (design review,
       S1)
   * - deadlock
     - a rule can stop every reset and new request, after which each path must
       drain every FIFO, lane, queue, stream and slot; Rumur fails any state
       with no rule to fire that has not drained

The model has these sizes. A run of the full design sizes would not finish.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - links
     - 4
     - 2, symmetric
   * - vaults, lanes used
     - 16, 2 per channel
     - 1, 1
   * - addresses
     - all
     - 1
   * - descriptor FIFOs, data FIFO
     - 2 x 8, 16
     - 2 x 1, 2
   * - data flits in a write, vault port places
     - 4, 4
     - 2, 2
   * - slots per link
     - 64
     - 1
   * - ``QUEUE_DEPTH``, lane depth, ``WRITE_LIMIT``
     - 2, 2, 4
     - 2, 2, 2
   * - requests of one link in flight
     - any number
     - at most 2

It leaves out the configuration handshake (budgets are taken as present), the
throttle, deadlines and the pick order, the second descriptor of a dispatch
cycle, and every timing figure (the refill loop, the gap-free stream rules and
the stream admission limit, which never binds with one vault). Two requests of
one link to different addresses cannot be expressed with one address, and the
pick model covers them. A reset takes effect in one step, so the abort of a
stream by a core reset (design review, S2) is seen only as the loss of every
stream. The cycles in which beats are still in flight are left to the
``test=core_reset`` run of the testbench.

The pick model
~~~~~~~~~~~~~~

One rule is one core cycle of one vault, and the lane heads at the top are
filled between cycles with any descriptor. The model keeps the tables as
registers that are written with the entry and updated by the issue, the bank
close and the end of a stream, as the specification times them: the age order,
the same-address relation, the blocked flags (by an older entry or by an
outstanding write), the effective deadline, the urgent flags, the outstanding
writes in issue order, the open row and the row-hit flags. The deadline order
is computed from the effective deadlines, which change at the same clock edges
as the design's order registers. The credit loop is cycle exact, so an entry
issued in cycle *t* returns its credit in *t* + 1, and its place can be filled
at the end of *t* + 2.

The vault queue timing is followed cycle by cycle:

- Each urgent flag is a register. It is formed in every cycle from the slack
  that the entry will have in the next cycle, and the pick reads only the flag.
- When a blocked entry is written at the end of cycle *w*, every older entry
  of its link and address is marked. At the end of *w* + 1 each marked entry
  that is still queued takes the new entry's deadline if that is earlier, and
  its urgent flag is formed from the earlier of the two. The picks in *w* + 1
  therefore use the old effective deadline, and the picks from *w* + 2 on use
  the inherited one.
- When an entry is written at the end of a cycle *w* in which a write of its
  link to its address issues, it is blocked in *w* + 1 through the place that
  the write left, and from *w* + 2 on by the outstanding write. Its row-hit flag
  takes the row that the issue opens.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - the tables are right
     - every registered blocked flag, row-hit flag and urgent flag equals the
       value computed from the queue, the outstanding writes, the open row and
       the slack
   * - same-link same-address order (design review, R2)
     - no issue while an older entry of its link and address is queued
   * - a read sees the write before it
     - no read issues while a write of its link to its address is outstanding
   * - an urgent request is not held by a later deadline (design review, S5)
     - an entry that blocks another never has a later effective deadline,
       except in the cycle after the blocked entry is written, when it is
       marked to take that deadline. Only an entry with a younger entry of its
       link and address is marked
   * - progress
     - an urgent candidate is passed over by at most two other issues.
       Together with the previous property, and because streams end, every
       request issues
   * - credits
     - credits plus the credit in flight plus queue entries equal the queue
       depth, and no descriptor goes out without a credit or into a full queue

Deadlines are kept as slack (effective deadline less the timestamp). A
descriptor arrives with slack 0 or 3, the urgent floor is 1, and the slack
stops at -1, so every request more than a cycle late counts as one cycle late
and ties between such requests go to the older one. A slack of 3 is the least
at which an entry that takes a younger entry's deadline is not yet urgent on
its own, so the inherited deadline is seen to change the urgent flag. An
outstanding write ends in the second or third cycle after it reaches the head
of the list, instead of the 27 or more of the design, so the limit of two
outstanding writes is reached. The model asserts that no write ends in the
cycle after its issue, because the block of an entry written in the issue cycle
reaches the write only at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - links, queue depth
     - 4, 2 each
     - 2, depth 2 for link 0 and 1 for link 1
   * - banks, rows, columns
     - 16, 2^15, 2^7
     - 1, 2, 1
   * - ``WRITE_LIMIT``
     - 4
     - 2
   * - budgets, urgent floor
     - 12 bits, 12 bits
     - slack 0 or 3 at arrival, floor 1

It leaves out requests to the same row at different columns, more than one bank
(each bank's table is independent), the ``late`` flag, the throttle, resets,
and the time a write stream takes. The timestamp advances in every cycle, which
the design's urgent flag also assumes once a few cycles have passed after a
core reset. With two places per link no entry has two blockers, so a
``QUEUE_DEPTH`` of 3 is not covered: two entries taking one deadline in the
same cycle, and a place left by an issued write being filled in the next cycle.
The progress property counts issues, not cycles, so it gives no deadline
figure. A read that waits behind outstanding writes of its own link waits for
their streams, up to ``WRITE_LIMIT`` streams of 16 beats in the design,
whatever its deadline.

Decisions
~~~~~~~~~

The specification leaves these points open, and the models take them as
follows. Where the RTL already decided a point, the model follows the RTL.

- An entry written in the same cycle as an issue is compared with every entry
  valid at the start of that cycle, the issuing one included. If the issuing
  entry is a write of the same link to the same address, the issued entry's
  place keeps blocking for one cycle, and the block then moves to that write's
  place in the table of outstanding writes, as in the RTL. This relies on no
  write ending in the cycle after its issue.
- Every older entry of the same link and address that is valid when a new
  entry is written is marked, and a marked entry that issues in that cycle
  drops out. A marked entry takes the new deadline only when it is strictly
  earlier, because on equal deadlines the older entry already goes first. Both
  follow the RTL.
- A new descriptor goes to the lowest place of its queue that was free at the
  start of the cycle, as in the RTL. The place of this cycle's issue is free
  from the next cycle.
- A reset acts on both clock domains in one step. The minimum reset length
  makes the link-domain and core-domain parts of a reset overlap, and a request
  that moves on in one domain before the reset reaches it is the same as one
  that moved before the reset.
- A link reset also restarts the host's packet, so the next flit is a header. A
  core reset does not, and the host finishes the packet that the ingress then
  discards.
- ``link_ready`` is low while either FIFO lacks room, whatever the next flit
  is.
- A vault port starts a stream when it holds all its flits but the last (three
  of four in the design) and the previous stream has left.

Counterexamples
~~~~~~~~~~~~~~~

M1 (message model, fixed). Section Ingress (link clock) of the Javelin-ARB
specification counted *k* since the last link reset, while a core reset clears
the dispatch, which then expects the next descriptor in FIFO 0. After an odd number of descriptors
on a link, a core reset leaves the two sides pointing at different FIFOs:

.. code-block:: text

   link 1 sends a read header      desc_fifo[0] count 1, next_fifo 1
   core reset                      desc_fifo[0] count 0, pop_fifo 0, next_fifo 1
   link 1 sends a read header      desc_fifo[1] count 1, next_fifo 0
   traffic and resets stop         deadlock: the dispatch waits on FIFO 0

With more traffic the same state issues the second descriptor of a pair before
the first, which fails the order property instead, so either error may be
reported first. The specification now restarts *k* at a core reset too, as the
RTL already did, and the model with that rule passes. The testbench needs a run
that resets the core after an odd number of descriptors on a link and then sends
a write and a read of one address.

M2 (pick model, fixed). The first rule compared an entry written in an issue
cycle only with the entries left after the issue, so a read written in the
cycle in which its link's write to the same address issued was not blocked.
With that rule restored, the model fails in three cycles:

.. code-block:: text

   cycle 1   link 0 write W (bank 0, row 0) is written
   cycle 2   W issues, link 0 read R of the same address is written
   cycle 3   R is a candidate while W is outstanding, so it can issue
             ahead of W's data (blocked-flag check)

The specification now blocks such an entry, and the RTL holds it through W's
place for one cycle and then through W's entry in the table of outstanding
writes. The model with that timing passes.

Each property was shown to fail once, by a deliberate change in a scratch copy
of the model in the build folder, which is not kept in the repository.

.. list-table::
   :header-rows: 1

   * - model
     - change
     - error reported
   * - messages
     - the core reset leaves *k* (as specified)
     - deadlock, or the order check
   * - messages
     - the scheduler ignores older queued entries
     - order check
   * - messages
     - the scheduler ignores outstanding writes
     - read-after-write check
   * - messages
     - the slot is freed after its first flit is read
     - slot ownership
   * - messages
     - an issue returns no queue credit
     - queue credit conservation
   * - messages
     - the top spends no flit credit
     - flit credit conservation
   * - messages
     - a core reset does not discard the rest of a cut write
     - deadlock, and with the stop rule removed, the vault flit order check
   * - messages
     - the top reads the flits of a slot in reverse order
     - vault flit order check
   * - messages
     - the top serves a new stream before one that is waiting
     - vault data check
   * - messages
     - the top sends only to an empty port, which waits for every flit
     - deadlock
   * - pick
     - only older writes block, and the blocked-flag check is off
     - order check
   * - pick
     - blocking by an older queued entry is removed
     - blocked flag
   * - pick
     - blocking ignores outstanding writes
     - read-after-write check
   * - pick
     - an entry written in the issue cycle loses its block when the write
       issues (M2)
     - blocked flag
   * - pick
     - the block through the issued write's place is dropped after one cycle
     - blocked flag
   * - pick
     - that block moves to the oldest outstanding write, not the newest
     - blocked flag
   * - pick
     - a descriptor may take the place freed in the same cycle
     - blocked flag
   * - pick
     - a stream may end in the cycle after its issue
     - stream-end assertion
   * - pick
     - an entry written in the issue cycle misses the row that the issue opens
     - row-hit flag
   * - pick
     - no credit return
     - queue credit conservation
   * - pick
     - a lane head goes out without a credit
     - credit check
   * - pick
     - no effective deadline
     - blocking entry deadline
   * - pick
     - the urgent flag ignores the inherited deadline
     - urgent flag
   * - pick
     - the urgent flag is formed from the current timestamp
     - urgent flag
   * - pick
     - no urgent rule
     - progress

Scan and reset simulations
--------------------------

Two short simulations of the project's own cover what the sign-off command
does not: a scan shift through every chain of the placed netlists, and a
four-state run in which no control output may be unknown after reset. Both
write only under ``build/sim_scripts/`` and end with ``PASS`` or ``FAIL`` and a
matching exit code. A missing tool, netlist or chain list, a failed build or a
run that ends without its result lines is a failure.

Scan shift
~~~~~~~~~~

``tests/scan_shift/run.sh`` shifts a pseudo-random pattern through every scan
chain of a level's netlist and measures the length of each chain. Give it the
level and the netlist. At the top, also give the quadrant netlist, because the
top's netlist holds the four quadrants as black boxes:

.. code-block:: text

   tests/scan_shift/run.sh quadrant build/flow/quadrant/results/asap7/quadrant/base/3_place.odb
   tests/scan_shift/run.sh javelin build/flow/javelin/results/asap7/javelin/base/3_place.odb \
       build/flow/quadrant/results/asap7/quadrant/base/3_place.odb

Once the routed databases exist, give ``6_final.odb`` instead. The script
writes a database out as Verilog with ``openroad`` (``write_verilog``) and reads
a ``.v`` file as it is. It expects the flow's chain list, ``scan_chains.txt``,
in the folder of each netlist. At the top, chains 2q and 2q+1 take the lengths
of the quadrant's chains 0 and 1.

The testbench (``tests/scan_shift/scan_shift_tb.sv``) holds ``test_mode`` and
``scan_en`` at 1 and every reset asserted, and clocks ``sclk`` at 10 ns. At the
quadrant it drives ``cclk`` from ``sclk`` too, as the top's mux does in shift.
Functional inputs are left open, because every scan flop takes SI while
``scan_en`` is high. Each chain gets its own pattern from a 32-bit LFSR, twice
as long as the longest listed chain plus 128 bits, so the compared part is
always longer than the chain.

``scan_in`` changes just after the falling edge of ``sclk``, and ``scan_out`` is
sampled 3 ns after the rising edge. With this timing a chain of *L* flops shows
input bit *n* in sample *n* + *L* − 1 for a chain of *L* stages. Every ASAP7
scan flop drives the next SI from QN, so a chain with an odd number of flops
inverts the pattern. Stages and flops differ by one in a chain that starts with
a rising-edge flop ahead of falling-edge flops, as the flow stitches chain 1,
because the head passes each bit to the first falling-edge flop in the same
cycle. The first sample at which the first 64 pattern bits appear, in either
polarity, gives *L* and the polarity. Every later sample must then match. The
script fails on a chain that is missing from the list or never shows the
pattern, on a wrong or unknown bit, on a length that differs from the list's
stages, and on a polarity that the list's flop count does not give.

The kit cell models come from ``tests/scan_shift/netlist_cells.sh``. Yosys
reads the combinational cells of all three threshold voltages from Liberty.
The sequential cells are modelled by hand from the functions in the kit's
Liberty files: the flops and scan flops of both edges, the latches that can
serve as lockup latches, and the integrated clock gates. Physical-only cells
get empty modules.

The default simulator is Verilator. Because it has two states, flops start at
random values and an unknown value shows as bits that break the pattern.
``SIM=icarus`` runs the same testbench in four states, but takes about an hour
for a quadrant against two minutes with Verilator. It was run once on the
placed quadrant and measured the same lengths, with no unknown bit after the
pattern arrived.

The first placement (``3_place.odb`` of both levels) gave the following. Both
runs print ``scan_shift: PASS``.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock tree
     - flops in the list
     - measured length
   * - quadrant
     - 0
     - CCLK
     - 11,459
     - 11,459
   * - quadrant
     - 1
     - LCLK (257 falling-edge flops first)
     - 5,953
     - 5,953
   * - javelin
     - 0, 2, 4, 6
     - CCLK of each quadrant
     - 11,459
     - 11,459 each
   * - javelin
     - 1, 3, 5, 7
     - LCLK of each quadrant
     - 5,953
     - 5,953 each
   * - javelin
     - 8
     - CCLK
     - 9,308
     - 9,308

The quadrant run takes about 2 minutes and the top run about 8, almost all of
it in the Verilator build. The shift itself takes under a second. The top's ten
flops on no chain are the synchronizers and enables of the glitch-free clock
mux, clocked by CCLK_A and CCLK_B, which the flow leaves without scan.

The quadrant's clock-tree database of run r1 (``4_cts.odb``), with its chains
restitched along the tree's leaves and its hold buffers on the scan paths,
shifts both chains at their listed lengths of 11,459 and 5,953 flops in 95 s.
A chain that starts with a rising-edge flop ahead of falling-edge flops, as
the stitch makes them from commit 9db9f92 on, shifts one stage fewer than it
has flops, and the chain list gives its stages.

Up to run r2 the testbench took the polarity from the length, which holds
only where stages and flops are equal. Chain 1 of run r2's routed quadrant, with
5,953 flops in 5,952 stages, therefore never matched (``the pattern never
reached scan_out[1]``), although it was whole. Since the polarity is searched
for and checked against the flop count, chain 1 of run r6's placed quadrant
shifts at 5,952 stages with its pattern inverted, as its 5,953 flops give.

The script was seen to fail on three copies of the placed quadrant netlist,
changed by hand in the build folder:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - SI of ``u_ingress/accepted`` joined to the QN of the flop two places up
       chain 1, which drops ``u_ingress/cut`` from the chain
     - ``chain 1 shifts through 5952 flops, the list says 5953``, FAIL
   * - SI of ``u_dispatch/fill_index[0]`` tied to 0
     - ``chain 0 FAIL, the pattern never reached scan_out[0]``, FAIL
   * - run r6's placed netlist with chain 1 listed at 5,952 flops in
       place of 5,953
     - ``chain 1 inverts '1', which its 5952 flops do not give``, FAIL

The scan shift simulation does not check the following:

- capture with ``scan_en`` low, the D paths and shift timing, which sign-off
  covers in mode ``shift``;
- the order of a chain, or that it stays in one clock tree and does not end on
  a synchronizer's first stage;
- unknown values as such in a Verilator run, and the top in four states;
- clock gates and lockup latches, which are modelled but not yet in any
  netlist;
- the routed netlists, which did not exist when it was run.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/four_state/run.sh`` simulates in Icarus, where every flop and variable
starts unknown, and checks that no control output is unknown after the resets.
It runs the four cases below, or only those that you name on the command line
(for example ``tests/four_state/run.sh quadrant-netlist``). ``QUADRANT_NETLIST``
and ``JAVELIN_NETLIST`` replace the default netlists.

.. list-table::
   :header-rows: 1

   * - case
     - sources
   * - ``quadrant-rtl``
     - ``rtl/common/`` and ``rtl/quadrant/``
   * - ``javelin-rtl``
     - the same, ``rtl/javelin/`` and ``tb/models/fakeregfile_128x64.sv``
   * - ``quadrant-netlist``
     - ``build/flow/quadrant/results/asap7/quadrant/base/1_2_yosys.v``
   * - ``javelin-netlist``
     - ``build/flow/javelin/results/asap7/javelin/base/1_2_yosys.v``, the
       quadrant netlist for its four copies, and the SRAM model

The testbench (``tests/four_state/four_state_tb.sv``) runs in F1. CCLK_A runs
at 1.111 ns, CCLK_B at 1.667 ns and each link clock at 1.0 ns, each from its
own phase. ``cclk_sel``, ``test_mode`` and ``scan_en`` stay at 0. Every reset is
held low from time 0 for 35.6 ns, the minimum for F1 in section Resets of the
Javelin-ARB specification, and then released. At the quadrant the core reset
passes through a register on CCLK, as the top's distribution does. The inputs
stay idle: no flit and no register request, every ``bank_closed`` at 0, and at
the quadrant no descriptor or flit from the band, every lane ready, slot 0 on
the free list, and the class budgets and urgent floor at their register reset
values. The run continues for 400 core cycles after the release.

Each checked output is sampled at every rising edge of CCLK_A, and an X or Z in
any sample from the release on fails the run. For each output the run prints
the core cycle from which it stayed known.

.. list-table::
   :header-rows: 1

   * - level
     - checked outputs
   * - quadrant
     - ``link_ready``, ``desc_out_valid``, ``credit_return``,
       ``wflit_out_valid``, ``wflit_out_take``, ``wflit_out_return_valid``,
       ``wflit_out_commit``, ``stream_start``, ``stream_credit``,
       ``miss_issue``, ``miss_late``, bits 4:0 of every ``vault<v>_cmd``
   * - javelin
     - ``link0_ready`` to ``link3_ready``, bits 4:0 of every ``vault<v>_cmd``,
       ``reg_ack``

Bits 4:0 of a command word are ``cmd_valid``, ``cmd_write``, ``abort``,
``wdata_valid`` and ``wdata_last``. The quadrant has no configuration
acknowledge at its boundary, because the budget handshake runs inside it.

All four cases pass. The resets end at core cycle 32.

.. list-table::
   :header-rows: 1

   * - case
     - known from core cycle
     - run time
   * - ``quadrant-rtl``
     - 1 or 2 for every output
     - 1 s
   * - ``javelin-rtl``
     - ``link_ready`` 2 or 3, ``reg_ack`` 6, vault commands 7
     - 9 s
   * - ``quadrant-netlist``
     - 1 or 2 for every output
     - 53 s
   * - ``javelin-netlist``
     - ``link_ready`` 2 or 3, ``reg_ack`` 6, vault commands 7
     - 14 min, almost all of it in the Icarus build

The script was seen to fail on a copy of the quadrant's synthesized netlist in
the build folder in which the ``rst_n`` input of vault 2's port was tied to 1.
``vault2_cmd[4:0]`` and ``stream_credit`` stayed unknown to the end of the run,
and the script printed ``four_state: FAIL``.

The four-state simulation does not check the following:

- data outputs, ``scan_out`` and ``reg_rdata``;
- traffic, a reset of one domain alone or in mid-traffic, other reset lengths,
  and modes F2 and shift, which the testbench covers in two states;
- unknown values that the RTL hides, because Icarus takes the else branch of
  an ``if`` whose condition is unknown, so the netlist cases are the ones that
  count;
- the placed and routed netlists with their scan flops.

Clock switch on the routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/clock_switch/netlist.sh`` repeats the clock switch of
``tests/clock_switch/run.sh`` on the top's layout, with the delays of one
corner. Give it the top's database, its parasitics and the corner, and run each
corner on its own:

.. code-block:: text

   tests/clock_switch/netlist.sh build/flow/javelin/results/asap7/javelin/r1/6_final.odb \
       SS.spef ss
   tests/clock_switch/netlist.sh build/flow/javelin/results/asap7/javelin/r1/6_final.odb \
       FF.spef ff

Give the SPEF extracted at the corner that you name. Seeds may follow the
corner (1 to 4 by default). In place of a SPEF you can write ``placement``, and
the parasitics are then estimated from the placement. The quadrant's timing
view of the corner (``quadrant_slow.lib`` or ``quadrant_fast.lib``) is taken
from the quadrant's flow results of the database's variant, unless
``QUADRANT_LIB`` names another. Each corner
takes about a minute and 1.2 GB and writes only under
``build/clock_switch_sdf/``.

The simulation covers the cone of the core clock, not the whole top. An
``openroad`` session (``clock_cone.tcl``) reads the LVT and RVT cells of the
corner, the SRAM's typical view and the quadrant's view. It walks back from
every quadrant's ``cclk`` to the root of the CCLK tree, then forward over the
whole tree to every macro clock pin, and from those pins back through every
input of every cell to the ports. The cone therefore holds both muxes, their
enables and synchronizers and every tree path to a quadrant or SRAM clock pin
(190 cells in run ``r1``). It must reach ``cclk_a``, ``cclk_b``, ``cclk_sel``,
``sclk`` and ``test_mode`` and no other port than ``core_rst_n``. The SDF is
written for the whole top, so that every net keeps its full load, and then
cut down to the cone. The clock ports are driven by the same cell as in the
constraints, which sets their slew. Timing checks are left out of the SDF,
because Icarus does not apply them.

Icarus simulates the cone with cell models that ``cone_cells.tcl`` writes from
the Liberty functions and arcs, each arc as a specify path. It takes the
maximum of each SDF triple. The testbench
(``clock_switch_netlist_tb.sv``) drives ``cclk_a`` at 1.1111 ns, ``cclk_b`` at
1.6667 ns and ``sclk`` at 10 ns, each at a random phase, with ``test_mode`` at
0. After the mux has settled from its unknown start state, it switches F1 to
F2 and back eight times at random moments. A pulse counts as steady state
when it ends more than ten CCLK_B cycles after the last move of
``cclk_sel``.

At every quadrant ``cclk`` pin the run reports the shortest high and low
pulse, overall, during switches and in steady state in each mode, the delay
from the source pin, and the length of each switch in cycles of CCLK_B. A run
passes when no pulse is shorter than the specification's bound (555.6 ps, half
of CCLK_A) and every switch completes within eight cycles. A steady-state pulse
below the bound is reported as a miss caused by the tree, with its figure. The
SRAM clock pins are measured and printed but not judged. The run also checks
each enable of the glitch-free mux against the clock at its gate, because an
enable that moves while that clock is high cuts a pulse there, even when the
tree later filters it.

The script fails on any of the following:

- an SRAM clock pin that is not on the CCLK tree, or a quadrant ``cclk`` that
  is not;
- a cone cell without its full set of delay paths in the SDF, a cone wire
  without a delay, a conditional delay, or a cone net that the SPEF leaves out;
- any ``SDF`` message from Icarus;
- a pin that does not settle or that has no delay from its source.

A path that the SDF misses keeps its model delay of 100 ns, so it cannot pass
unseen.

Results of run ``r1``
^^^^^^^^^^^^^^^^^^^^^

The only top database with a clock tree is ``4_cts.odb`` of run ``r1``, so the
figures below use parasitics estimated from placement (``placement``). A SPEF
that ``estimate_parasitics`` wrote for the same database gave the same figures
within 0.001 ps. The slow corner's source-to-pin delay at ``u_quadrant2``
(753.7 ps) and its pulse widths match the rise and fall arrivals that
OpenSTA reports for the same pin. Both corners fail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (quadrant ``cclk`` pins)
     - SS
     - FF
   * - shortest pulse in steady state
     - 531.824 ps (low, F1, ``u_quadrant2``)
     - 543.298 ps (high, F1, ``u_quadrant2``)
   * - shortest pulse during switches
     - 531.824 ps
     - 499.675 ps (first CCLK_A pulse)
   * - steady F2 pulses
     - 790.358 to 876.308 ps
     - 824.327 to 842.339 ps
   * - longest switch (four seeds)
     - 5.70 cycles
     - 5.66 cycles
   * - delay from ``cclk_a`` in F1
     - 706.4 to 753.9 ps
     - 480.9 to 516.4 ps
   * - ``enable0`` at ``u_gate0``
     - moves 50.3 ps after the clock falls
     - moves 598 ps after the clock falls, while it is high
   * - ``enable1`` at ``u_gate1``
     - moves 2.3 ps after the clock falls
     - moves 2.9 ps after the clock falls
   * - SRAM clock pins on the tree
     - 47 of 64
     - 47 of 64

The steady-state miss is the tree's own duty-cycle distortion. At the slow
corner a rising edge of ``cclk_a`` reaches ``u_quadrant2/cclk`` 23.7 ps sooner,
relative to its period, than a falling edge. The largest shares come from the
static mux (``u_test_mux/u_leg0``, ``u_test_mux/u_out`` and the three buffers
placed between them) and from the tree's root buffer ``clkbuf_0_cclk``.

The switch miss at FF comes from the enable flops of the glitch-free mux. The
tree builder balanced their clocks with the other CCLK_A and CCLK_B sinks, so
``enable0`` is clocked about 1.09 ns after the falling edge of ``cclk_a``
reaches ``u_gate0`` at SS, and about half a period after it at FF. At FF the
enable therefore moves during the high phase and shortens the first CCLK_A
pulse after a switch to 499.7 ps. ``enable1`` moves 2 to 3 ps after its clock
falls at both corners, which leaves no margin. The 17 SRAM clock pins that are
missing hang on clock gates of the crossbar lanes, so their clock stops
whenever those lanes are idle, and they are not simulated.

The script was seen to fail on scratch copies of the slow corner's files. The
baseline was the SDF with the larger of the rise and fall delay on both edges,
which passes with every pulse at 555.556 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change to the baseline
     - result
   * - fall delay of ``clkbuf_leaf_7_cclk`` 5 ps above its rise delay
     - low pulses of 550.556 ps at ``u_quadrant2/cclk``, ``MISS`` and ``FAIL``
   * - ``CLK`` to ``QN`` of the ``enable0`` flop raised by 600 ps
     - ``enable0`` moves while its clock is high, high pulses of 97.6 ps
       during switches, ``FAIL``
   * - the entry of ``clkbuf_leaf_7_cclk`` removed
     - ``u_quadrant2/cclk`` does not settle and has no steady clock after
       the switches, ``FAIL``
   * - the instance name of ``clkbuf_leaf_7_cclk`` misspelt
     - ``SDF ERROR`` from Icarus, ``FAIL``
   * - a SPEF without the net ``clknet_leaf_7_cclk``
     - fault ``the parasitics have no net clknet_leaf_7_cclk``, ``FAIL``
   * - a truncated database
     - ``the cone session failed``, ``FAIL``

The simulation does not check the following:

- setup, hold and metastability in the synchronizers, because timing checks
  are not applied;
- the early delays of each corner, because the maximum of each SDF triple is
  used;
- the delay of the cell that drives each clock port, of which only the slew is
  modelled;
- whether a runt pulse survives the tree, because Icarus drops a pulse shorter
  than a cell's delay, which is why the enables are checked at the gates;
- the quadrant's own tree, because the quadrants are black boxes, and the
  SRAM clock pins behind clock gates;
- the shift mode and changes of ``test_mode``;
- a routed database and its extracted SPEF, which do not exist yet.

Target scripts
--------------

Some targets of the requirements are not measured by the sign-off command:
clock insertion and skew, flat timing across the hierarchy, partition
utilization, channel width, the SLVT share and the IR drop of both levels
together. The scripts in ``scripts/targets/`` measure them on the final
databases. Each prints its progress, then every figure beside its limit with
``PASS`` or ``FAIL``, and exits non-zero on a miss. An input that is missing or
that cannot be read is an ``ERROR``, and the script exits non-zero as well.

Run the scripts from the root of the repository once ``signoff run`` has
written both levels. They read a level from its sign-off output folder, or from
the folder that you name instead.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - variable
     - default
     - meaning
   * - ``QUADRANT_DIR``
     - ``build/signoff/quadrant``
     - folder holding ``layout/final.v``, ``layout/final.odb`` and
       ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` of the quadrant
   * - ``JAVELIN_DIR``
     - ``build/signoff/javelin``
     - the same for the top
   * - ``TARGET_LEVEL``
     - ``javelin``
     - level for the clock and layout scripts, ``quadrant`` or ``javelin``
   * - ``TARGET_CORNER``
     - all three, one after the other
     - ``SS``, ``TT`` or ``FF``, for flat timing
   * - ``TARGET_MODE``
     - all three, one after the other
     - ``f1``, ``f2`` or ``shift``, for flat timing

The timing scripts read every cell library of the platform (RVT, LVT and SLVT,
as the platform's settings list them) and the SRAM's only view. The quadrant
SPEF must use ``|`` as its divider, as sign-off's does, because the names in
the flat database contain ``/``.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``clock_targets.tcl`` runs in ``sta`` at the slow corner with the level's
netlist, its parasitics and the SDC of each mode, with every clock
propagated. At the top the quadrant netlist is linked under each copy, so the
figures run through the top's clock mux into the quadrant trees.

The insertion of a sink is the arrival at its clock pin, at the edge that the
register acts on, less the time of the source edge at the clock's pin. It is
taken midway between the early and late arrival, so the 5% derates of the SDC
cancel. It includes the delay of the driving cell that the SDC sets on the
pin, which OpenSTA places after the pin (about 20 ps at the top's clock pins
and 40 to 50 ps at the quadrant's ``cclk`` pin, which drives the tree's root).
Skew is the largest insertion less the smallest over a group of sinks. Every
register is a sink. A clock gate counts only as a point on the way to the
registers behind it. The enable flops of the core clock mux sit ahead of the
mux and are left out.

.. list-table::
   :header-rows: 1
   :widths: 50 20 15 15

   * - figure
     - level
     - mode
     - limit
   * - CCLK insertion from ``cclk_a`` through the mux
     - ``javelin``
     - ``f1``
     - 590 ps
   * - CCLK insertion from ``cclk_b`` through the mux
     - ``javelin``
     - ``f2``
     - 590 ps
   * - CCLK skew over every CCLK register of the die
     - ``javelin``
     - ``f1``, ``f2``
     - 100 ps
   * - CCLK skew within each quadrant copy
     - ``javelin``
     - ``f1``, ``f2``
     - 80 ps
   * - CCLK skew within the quadrant
     - ``quadrant``
     - ``f1``
     - 80 ps
   * - LCLK insertion from ``lclk<n>`` (``lclk`` at the quadrant)
     - both
     - ``f1``
     - 350 ps
   * - LCLK skew
     - both
     - ``f1``
     - 80 ps

The link capture registers (``flit_fall``, ``valid_fall``) and ``link_ready``
are sinks of the quadrant's one LCLK tree and are judged with every other LCLK
register, here and in sign-off's port-register skew. The SRAM clock pins are
printed apart and not judged, because they are clocked early on purpose. For
them the script prints their insertion and their lead over the registers that
drive their inputs, against the planned 40 to 60 ps. Hold at the SRAM inputs is
judged by sign-off timing. At the quadrant level the insertion from ``cclk`` is
printed beside the plan's 250 ps budget for the quadrant tree, because only the
insertion through the top's mux has a limit.

.. code-block:: sh

   TARGET_LEVEL=quadrant sta -threads 3 -no_init -exit scripts/targets/clock_targets.tcl
   TARGET_LEVEL=javelin sta -threads 3 -no_init -exit scripts/targets/clock_targets.tcl

Flat timing
~~~~~~~~~~~

``flat_timing.tcl`` times the die flat in ``sta``: the top's netlist with the
quadrant's netlist linked under ``u_quadrant0`` to ``u_quadrant3``, the top's
parasitics, and the quadrant's parasitics read once under each copy. Each mode
and corner is timed in a session of its own with the top's SDC of that mode,
as sign-off reads it. The top's SDC sees the quadrant as a block, so the
script also gives every copy the crossing exceptions of the quadrant's SDC of
the same mode. A bound to or from a quadrant port becomes a bound through that
pin of the copy, because a hierarchical pin is neither a startpoint nor an
endpoint. The SRAM keeps its 10% derate, and recovery, removal and clock
gating checks are timed as at sign-off.

In shift, scan enable holds the SE pin of every clock gate at 1, and ``sta``
passes no clock edge through a gate whose SE is held at 1. Every register
behind a gate is then untimed, 13,400 scan inputs and 1,216 data inputs in
one quadrant alone (quadrant r26w). The script therefore sets the SE pins of
all 5,057 gates of the die to 0 by case analysis in its shift sessions,
which lets the edge through, and leaves the gates' enables untimed, because
shift does not use them. The warning that each such pin gives against scan
enable is counted on one line, not printed. Each session prints its count of
unconstrained endpoints, which was 0 in every mode at SS and FF on variant
r28x.
Before this, the shift rows missed those registers, and the reference
register of the shift budgets moved when they were counted (variant r28w:
shift hold at FF -4.8 ps on 32 endpoints without them, -18.9 ps on 98 with
them).

Note that the modes must not share a session. The SDC helper that places the
port budgets at the mean clock arrival looks up the clock of every path at the
register clock pins in the current mode. With a second mode loaded it meets a
clock that the current mode does not define, and the SDC stops with
``invalid command name "NULL"``. Shift defines no link clock, so it stopped
that way when it was read after F1 and F2.

Setup is timed at SS, and hold at SS, TT and FF, which gives four rows for
each mode. The script prints the worst slack, the total negative slack and the
number of failing endpoints of every row, and it passes only when all twelve
rows are timed and none is negative. A session that stops is an ``ERROR``, and
so is a missing input file, a constraint that matches nothing in the flat
design, and a loaded net without parasitics. The unloaded drivers, such as tie
cells, the tree's dummy loads and unused input ports, may have none. On run
r20 with quadrant r15v the nine sessions took 4 to 8 minutes each, 53 minutes
together on three cores, and at most 6.2 GB.

``TARGET_CORNER`` and ``TARGET_MODE`` restrict the run to one corner or one
mode, and the verdict then covers only the rows that they select.

With ``FLAT_ENDPOINTS`` set to a path prefix, each session also writes its
failing endpoints to ``PREFIX.MODE.CORNER.CHECK``, one line each with the slack
in ps, the top-level pin at which the path enters a quadrant (or the endpoint
itself where the path ends in the top) and the endpoint. The routed ECO with
new cells (``make javelin-eco``, outside ``make signoff``) reads the FF hold
lists of every mode and delays the paths at those pins.

Flat timing finds misses that the top's own timing on the quadrant's view
does not, because ``write_timing_model`` keeps no OCV derate and writes
scalar arcs at 0 ps of input slew. On run r21 the worst lane path into
``u_quadrant2/desc_in_data[439]`` reads -8.3 ps on the view and -66.7 ps flat:
39.9 ps of derate, 27.5 ps of input slew (92.8 ps at the pin) and -9.7 ps for
the slew of the quadrant's clock pin. ``flow/javelin/flat_sizing.tcl`` sizes
the top's drivers on the flat paths at SS, one drive step at a time in their
own family, and checks hold at FF in ``f1`` and ``shift``. Its list of swaps is
the ECO's other input. On run r21 it took setup from -67.4 ps on 338
endpoints to -9.1 ps on 10 with 155 swaps in about 17 minutes, and made no
hold endpoint negative. Given a folder without parasitics it stopped with
``ERROR`` and wrote no list.

The same two scripts can run before detailed routing, in the top's flow
step ``make javelin-grt-flat JAVELIN_GRT_FLAT=1`` (``flow/javelin/grt_flat.tcl``,
off by default). Its first session routes the top's global-route database
again, writes the netlist and the global router's parasitics, and runs flat
timing at FF (the hold lists) beside the sizing at SS, with the quadrant's
final netlist and parasitics. It fails on an ``ERROR`` line from either, a
missing list of swaps or a flat table without its verdict. Its second session
reads those parasitics from the file, applies the swaps and the hold buffers
(``flow/lib/flat_edits.tcl``, which the routed ECO shares), legalizes only
the new and resized cells and routes globally again; an unparsed line in
either list stops it (seen once on a swap line of three words). Its first
session ran on the global routes of runs r22 and r23, its second on run
r22's; the run record "Run r23" in ``runs/`` gives the figures and why the
step is not yet on.

.. code-block:: sh

   sta -threads 3 -no_init -exit scripts/targets/flat_timing.tcl
   TARGET_CORNER=SS TARGET_MODE=shift sta -threads 3 -no_init -exit scripts/targets/flat_timing.tcl

Utilization, channels and SLVT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``layout_targets.tcl`` runs in ``openroad`` on a level's final database. Cells
are the instances of standard cells. Taps, fillers and decaps are left out.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - figure
     - level
     - limit
   * - cell area over core area
     - ``quadrant``
     - 58% or more
   * - channel between ``u_quadrant0`` and ``u_quadrant1``, and between
       ``u_quadrant2`` and ``u_quadrant3``
     - ``javelin``
     - 0 to 12 um
   * - cells whose master name ends in ``_SL``
     - each level
     - 35% at most
   * - the same over the top and four quadrants
     - ``javelin``
     - 35% at most

The utilization target is set for die cost, so a figure below 58% is a miss.
Above it, routability decides. The die share counts the quadrant's cells once
for every copy that the top places, and needs the quadrant's database too.

.. code-block:: sh

   TARGET_LEVEL=quadrant openroad -exit scripts/targets/layout_targets.tcl
   TARGET_LEVEL=javelin openroad -exit scripts/targets/layout_targets.tcl

IR drop of both levels
~~~~~~~~~~~~~~~~~~~~~~

The quadrant's drop is measured from its own supply pins and the top's drop
reaches those pins, so the two add. ``ir_sum.py`` reads the worst drop of each
rail from the ``drop/VDD`` and ``drop/VSS`` items of the ``ir`` check in each
level's ``report.json``, in percent of the supply, and checks that their sum is
at most 3% on every rail. A report, an ``ir`` check or a rail that is missing
from either level is an error.

.. code-block:: sh

   python3 scripts/targets/ir_sum.py
   python3 scripts/targets/ir_sum.py QUADRANT_REPORT JAVELIN_REPORT

What has been run
~~~~~~~~~~~~~~~~~

No routed database exists yet at either level, so none of the scripts has been
run on a final database, and none of the figures below counts toward the
targets. The timing scripts were run on netlists and parasitics written from
earlier databases with ``estimate_parasitics``. The placed top comes from an
older run than the placed quadrant. Without a clock tree every register of a
clock hangs on one net, so those clock and slack figures only show that the
scripts run.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - script
     - input
     - result
   * - ``clock_targets.tcl``
     - quadrant with its clock tree after global routing (flow variant
       ``r1``), parasitics from the global routes
     - CCLK insertion 404.2 ps against the 250 ps budget, CCLK skew 72.5 ps
       (pass), LCLK insertion 366.9 ps (fail), LCLK skew 38.5 ps (pass),
       pin-timed registers at 350.1 to 388.3 ps, in 2 minutes and 1.3 GB
   * - ``clock_targets.tcl``
     - placed quadrant, no tree
     - every judged figure fails (CCLK skew 18,442 ps), exit 1
   * - ``clock_targets.tcl``
     - placed top linked flat with the placed quadrant, no tree
     - every judged figure fails (CCLK_A insertion 307,191 ps), exit 1, in 23
       minutes and 13 GB; the SRAM step was then rerun with the quadrant
       replaced by its ports alone and gave 64 SRAM clock pins
   * - ``clock_targets.tcl``
     - a quadrant folder without a netlist, and ``TARGET_LEVEL=top``
     - ``ERROR``, exit 1
   * - ``flat_timing.tcl``
     - placed top and quadrant linked flat, no tree
     - all six rows measured and negative, ``FAIL``, exit 1, in 89 minutes
       and 17.9 GB; every quadrant exception matched in each copy (19
       commands in ``f1`` and ``f2``, 10 in ``shift``)
   * - ``flat_timing.tcl``
     - ``JAVELIN_DIR`` naming a folder with no netlist
     - ``ERROR`` in both sessions, no row measured, exit 1
   * - ``layout_targets.tcl``
     - placed quadrant, placed top, quadrant variant ``r1`` after global
       routing
     - utilization 58.9% and 65.7%, channels 6.12 um and 6.12 um, SLVT 0.0%
       at both levels and over the die, all pass
   * - ``layout_targets.tcl``
     - the quadrant's first floorplan database as the quadrant, and the
       quadrant's database given as the top
     - utilization 57.7%, ``FAIL``; ``ERROR`` because the database holds
       ``quadrant``; exit 1 on each
   * - ``ir_sum.py``
     - reports written by hand in the form of the ``ir`` check's items, and a
       real report whose ``ir`` check could not run for want of a routed
       quadrant
     - 2.62% and 2.38% pass; 3.12% on VDD fails; a rail in one level only,
       the report without drop items and a missing file are errors; exit 1
       on each failure
   * - ``flow/handoff/signed_off.tcl``
     - reports written by hand in the form of sign-off's ``report.json``, with
       the verdicts PASS, OPEN, FAIL and PARTIAL, one without the view's hash,
       one that does not parse, and a missing one
     - PASS and OPEN accepted, OPEN with its open item and the level's
       pending rows written for the manifest; FAIL and PARTIAL refused as not
       signed off, the missing hash, the unparsed and the missing report are
       errors; exit 1 on each refusal

The CCLK figure of variant ``r1`` already shows that the quadrant tree alone
takes 404 ps of the 590 ps, against the 250 ps planned, which leaves 186 ps for
the pin, the mux and the top's trunk. Its pin-timed link registers are clocked
at 350 to 388 ps, against 328 to 367 ps for the rest of the LCLK tree, so they
do not sit on a shorter branch.
