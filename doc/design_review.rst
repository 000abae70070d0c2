Design review
=============

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Findings 1 to 14 come from that
review, findings 15 to 19 from a second review of the plan, findings 20
to 28 from the review of the bank area budget, findings 29 to 40 from
the review of release 1.1's area changes and the reset stage in each bank,
findings 41 to 49 from the review of release 1.2's stop for the memory
test, and findings 50 to 63 from the review of release 1.3's spare cells and
of release 1.3.1, the metal-only revision that mends finding 44. That
review was made on a build of 66f5b16, before release 1.3's sign-off, and
its figures come from that build. Findings 64 and 65 are faults in the bank
controller, the ring node and the loop unit, and findings 66 to 69 come from
the review of their fix, made on its first version (b48a076). Finding 70 is
a fault of the window ring at three lanes.
Each row gives
the failing case, its severity, the fix now in the design, and the run or
check that shows it. The runs are those of the top-level testbench, selected
with ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the period latched at a fixed 10 cycles after the epoch sample,
       a slot-2 window closed on the epoch sample reaches the integrators
       at cycle 12 under a full-bank burst and lands in the next period,
       while a lone window of the next sample arrives by cycle 10 and lands
       in the ending one.
     - serious
     - Every dump carries the period bit of the sample that closed it, and
       the integrators add into that period.
     - ``+test=windows`` (windows closing on the epoch sample and the next,
       with and without a full-bank burst), and an assertion of the bound
   * - 2
     - The registers that the plan committed (12 contexts, phase latches,
       two integrator sets) come to about 8,400 scan flops, 0.53 mm2, so a
       bank needs about 0.84 mm2 of cells and SRAMs, more than its largest
       outline holds.
     - serious
     - The outline is fixed by the die at 1,025 by 1,220 um with cells
       within 0.60 mm2. Phases are reconstructed instead of latched, the
       weight is a shift and a saturation level, and a register inventory
       by unit sets the budget. ``LANES`` becomes 3 if the bank does not
       fit at 4. The first synthesis measured 0.97 mm2 of cells at 4, 0.80
       at 3 and 0.58 at 2, so the engine is built at ``LANES`` of 2 (24
       channels), within the range that the requirements accept. The bank
       places at 71.6% against 62%, which stays open.
     - first synthesis (cells and area by unit against the inventory,
       placed utilization at 62%)
   * - 3
     - A spine that ends at the inner corner (x = 1,896 um) never touches
       the eastern bank and meets the middle one along 765 um only. A
       southern bank 1,150 um high under a 300 um spine leaves 35 um for
       the edge margins.
     - serious
     - The spine runs the full width at y 1,240 to 1,395 um and is 155 um
       high. The FIFO sits in the band above the notch, and the edge
       margins are at least 10 um. The outer east tap first landed at the
       spine's east end and later moved up the same edge to the middle of
       ``u_bank2`` to cut its IR drop.
     - floorplan check in CI
   * - 4
     - With ``meas_ready`` registered, the source learns of a transfer a
       cycle late. It shows the same word twice, or loses one when ready
       was low.
     - serious
     - ``meas_ready`` drives the load enable of the output registers
       directly. ``aid_ready`` stays registered, and the aiding unit keeps a
       spare entry for the message offered in the cycle after it falls.
     - ``+test=backpressure``, sign-off timing at both corners
   * - 5
     - ``rst_core_n`` alone with both FIFO pointers at 20 sets the read
       pointer to 0, so 20 entries are read again and the writer never sees
       the FIFO full. ``rst_smp_n`` alone gives 12 phantom entries.
     - serious
     - Either reset empties the FIFO by holding both pointers at zero, and
       the write side drops and counts samples until both sides are out of
       reset.
     - ``+test=reset_core``, ``+test=reset_smp``, ``+test=reset_all``
   * - 6
     - BIST started from the ring while a window-ring write is in flight
       raises ``A_MEN`` in the cycle before ``A_BIST_EN``, against the
       macro's rule. The functional write is lost and the output FIFO sends
       march data on ``meas_data``.
     - serious
     - The collar holds ``A_MEN`` and ``A_BIST_MEN`` low from one cycle
       before ``A_BIST_EN`` rises to one cycle after it falls. The start
       stops tracking and output first. A core reset and a reload of the
       tables follow the march.
     - ``+test=bist`` (started in mid-traffic, no measurement word during
       the march), and the march on the final netlist
   * - 7
     - The loop unit reads channel 5's moments at cycle t and writes them
       cleared at t+40, while a window of channel 5 that closes at t+10 is
       added at t+14 and then erased.
     - serious
     - The moment unit is the only writer of the moment words. The loop
       unit's read-and-clear is an entry in the window stream, ordered with
       the windows.
     - ``+test=windows`` (windows on the channel that the loop unit serves),
       and ``+test=moments`` (a read entry queued behind older dumps, its
       moments read back, run 039)
   * - 8
     - Aiding with a 1-chip window at ``LANES`` of 5 closes about one window
       a cycle in a bank, twice what the single-port loop state can absorb,
       so the staging queue overflows.
     - minor
     - A window is at least 8 P chips. The bank rejects shorter windows and
       counts them in ``AID_WINDOW_REJECTS``.
     - ``+test=windows`` (a 7-chip window rejected and counted)
   * - 9
     - Freezing the window ring for a software read over the ring (at least
       256 us) keeps about 1,570 windows a bank from the C/N0 estimator.
     - minor
     - The ring is never frozen. Register reads take a free cycle of the
       SRAM port at the lowest priority.
     - ``+test=workload`` (ring reads of the window ring during it, C/N0
       unchanged)
   * - 10
     - The bank ports carry no slot number, so a bank that loses its
       modulo-3 count cannot find slot 0 again.
     - minor
     - ``smp_valid`` is a one-cycle strobe per sample, and the bank makes
       its three slots from it.
     - ``+test=irregular`` (FIFO with empty gaps)
   * - 11
     - The SRAM address hold was taken at an 8 ps clock slew. At 0.19 ns it
       is 1.02 ns at the slow corner and 0.43 ns at the fast one.
     - minor
     - Hold repair on the SRAM inputs is sized at the real sink slew of the
       tree.
     - sign-off timing at both corners
   * - 12
     - The skew split added up to exactly 0.6 ns. It left nothing for the
       common-path credit lost below the trunk (about 0.045 ns) and no
       budget between top sinks.
     - minor
     - Every core sink arrives within 0.25 ns of one target latency (split
       in the plan, section Clock skew), and 0.1 ns is held in reserve.
     - flat skew script
   * - 13
     - A bank clock gate at 0.6% inside the bank plus 1.4% at the bank's
       pins sees 2.0% flat against 1.5% at clock cells, while both levels
       pass their own limits.
     - minor
     - Clock cells get 0.3% inside a bank and 1.2% from the top at the
       bank's pins.
     - flat IR script
   * - 14
     - A march on all 15 SRAMs at once draws about 100 mW, as much as the
       whole power virus, concentrated under the SRAM strips.
     - minor
     - The march runs one level at a time.
     - ``+test=bist`` (reports the SRAMs active at once)
   * - 15
     - ``rst_smp_n`` alone clears the read pointer at any moment against
       ``clk_core`` while the fan-out runs. The empty flag can change in the
       setup window of the fan-out's flops, which then disagree, for example
       an epoch pending flag cleared with no sample sent, so every channel
       misses the epoch. ``rst_core_n`` does the same on the write side.
       Neither simulation nor timing shows it.
     - serious
     - Each side takes the other side's reset through a two-flop
       synchronizer, assertion included, and holds its pointer at zero and
       blocks transfers while it is asserted. The pointer synchronizers have
       three stages, so the block always arrives first.
     - ``+test=reset_smp``, ``+test=reset_core``, ``+test=reset_all`` (in
       each cycle of a crossing)
   * - 16
     - With ``clk_smp`` 1 ppm fast an epoch spans 50,000.05 samples, so
       about every 20th epoch sample comes 50,001 samples after the previous
       one. Code phases then jump by 20 ns (6 m), and the record does not
       say which sample was used. A model with the same tagging rule agrees
       with the RTL.
     - serious
     - Every header carries the epoch sample's index, which counts dropped
       samples through the ``gap`` field of each FIFO entry.
     - ``+test=tracking`` (headers against the model), ``+test=reset_smp``
       (dropped samples counted)
   * - 17
     - Period completion at 12 cycles leaves out the port register and the
       lane pipeline. A sample at the bank's pins in cycle 0 dumps its last
       slot in cycle 6, and under a full-bank burst its windows reach the
       integrators by cycle 16, after the period was taken.
     - serious
     - The latency from the bank port to the last slot's dump is fixed at
       ``D = 6`` (``DUMP_LATENCY``). The period is complete at
       ``D + 10 = 16`` in the integrators, the loop unit, the observables
       and the model.
     - ``+test=windows`` (full-bank burst on the epoch sample), and an
       assertion of the bound
   * - 18
     - A ring write changes a channel's carrier word by 5 kHz 240 cycles
       after the epoch sample. The epoch phase reconstructed at cycle 270
       with the new word is wrong by 80 x 5 kHz / 50 MHz = 0.008 cycle,
       2 mm at L2.
     - serious
     - Register writes to a channel's NCO words are held from the epoch
       sample until its observables have been sent. Loop writes take effect
       from sample S + 128 on, and aiding rates reach the NCO only through
       the loop unit.
     - ``+test=ring`` (NCO write held across the epoch)
   * - 19
     - In scan capture the TAP pulses all three clock ports together. A
       FIFO entry launched on ``clk_smp`` reaches a ``clk_core`` flop before
       the later ``clk_core`` edge, so the flop takes the new value. Neither
       mode times the path, and good parts fail the test.
     - serious
     - Only one of the three clock ports is pulsed per capture cycle. The
       rule is given to chip integration for the TAP and the pattern
       generation.
     - no run, since the rule binds the test patterns (see
       *Integration notes*, section Test)
   * - 20
     - The area budget needs 140,000 um2 of savings, 11.5 points, but the
       changes that it listed were estimated at 4.3 to 6.5 points, which
       leaves the bank at 67 to 69%. The budget column did not follow from
       the changes.
     - serious
     - Each budget row follows its change, and the run total is corrected
       to 724,000 um2. The closed set in the loop state (finding 21) was
       built and measured, and not taken; the result by unit stands in
       ``runs/`` against the budget.
     - the bank area run in ``runs/``, against the budget by unit
   * - 21
     - The argument against a closed set in an SRAM used the loop state's
       use at ``LANES`` = 5 and a copy order that raced the epoch burst. At
       ``LANES`` = 2 the loop state has 40 free words, the epoch burst adds
       into the set being closed, and with every channel closing on the next
       sample the copies end by cycle 16 against deadlines of 17 to 19.
     - moderate
     - The design was built at ``LANES`` = 2 (run 021). It met the window
       close bound exactly only with a third squarer queue entry per lane,
       saved 31,600 um2 net and left four mutants in its new logic that no
       port shows, so both sets stay in flops.
     - run 021, ``make window-close``
   * - 22
     - At ``LANES`` = 5, with windows of 8 chips at one half-chip a sample,
       the bank makes 15 ring entries in 48 cycles, and the moment unit
       clears 9.6. The ring overflows after about 2,300 cycles, windows are
       lost, and the loop state is left one cycle in five for every other
       user.
     - serious
     - At ``LANES`` = 4 and 5 ``code_rate`` must stay at or below 2^31,
       which halves the window rate. The specification gives the moment
       unit's load at each value of ``LANES``.
     - ``+test=window_rate`` at ``LANES`` = 5 (every channel at the highest
       code rate and the shortest window), with the ring overflow assertion
   * - 23
     - Under a full-bank burst the moment unit holds the loop state for 30
       cycles. Aiding writes, which rank above register access in the
       bank controller, can then keep a register read of the loop state
       waiting past the 24 cycles that the bank's port allows.
     - moderate
     - Register access to the loop state goes before aiding, and at
       ``LANES`` = 4 and 5 the bank queues seven aiding messages. The
       register bound is an assertion in every run.
     - ``+test=state_load`` (register reads and aiding on a burst)
   * - 24
     - A core reset leaves the loop state SRAM as it was, with a moment
       update cut in half and the code rate received flag set, while the
       specification said every unit returns to its reset state and used the
       reset value of ``code_rate`` until a code rate was received since
       reset.
     - serious
     - The specification says that no reset clears an SRAM, that the flag is
       bit 32 of loop state word 1, and that software rewrites the loop
       state words after a core reset.
     - ``+test=reset_core`` (loop state read back after the reset, then
       rewritten)
   * - 25
     - After an early epoch the loop unit abandons the channels that it has
       not reached, so their closed sums are never read or cleared. When
       their set opens again one period later, the new products add onto
       the old sums.
     - serious
     - When the period bit toggles, every channel's accumulators in the set
       that opens start from zero.
     - ``+test=early_epoch`` (an epoch 300 samples after the previous one,
       then the period after next against the model)
   * - 26
     - Two budget rows lay below the inventory's own rule of 78.5 to 83.5
       um2 a flop with its logic: the integrators with both sets in flops,
       and the bank controller with its aiding queue of four.
     - moderate
     - The bank controller's row is raised to 74,000 um2 with a reserve of
       30,000 in the total. The integrators' row was set for the closed set
       in the loop state, which was not taken (run 021).
     - the bank area run in ``runs/``
   * - 27
     - Sharing one adder and one shifter in the loop unit stretches each
       CORDIC step, and with full-length divisions one channel could take
       more than the 192 cycles between two channels' services.
     - minor
     - The loop unit's cycle count per channel is measured and stated.
     - ``+test=tracking`` (every channel updated on schedule), and an
       assertion of the schedule
   * - 28
     - A bank's register access to an SRAM-backed address was said to read
       0 while BIST runs, but a bank only knows of BIST from its own
       ``bist_en``, which rises up to 12,800 cycles after the start.
     - minor
     - The interface says that a bank answers 0 while its own ``bist_en`` is
       high and reaches the SRAM before that.
     - ``+test=bist``
   * - 29
     - The copy sequencer is a new user of the single-port loop state, but it
       has no place in the order of the loop state's users, and the cycle
       model of run 021 held only the lanes, the queues and the sequencer.
       That model met the window close bound with no cycle to spare. With a
       full-bank burst on the sample after the epoch sample, one read of
       ``cn0`` by the observable return (which ranks second) in a cycle in
       which a copy write was due adds that product in cycle 11. With lane
       0's channels closing on the epoch sample and lane 1's on the next
       sample, the moment unit takes the loop state in four of every five
       cycles for 15 cycles, so lane 1's six copy writes get one cycle in
       five and its last product waits about 25 cycles. If the copy instead
       ranks above register access only, a register read of the loop state
       waits for up to 12 more cycles on top of the moment unit (finding
       23).
     - serious
     - The copy holds the loop state from the epoch sample until its last
       write: the window ring's moment unit takes a hold input and starts no
       entry in that time. A loop state access of the bank controller that
       waits from cycle 16 on stops the copy's picks and takes the next free
       cycle. The interface's table of requests that meet gives the copy its
       place, and the cycle model serves every user as the design does.
     - ``scripts/closed_set_model.py`` (2,400 full-bank bursts with a register
       access waiting from every cycle 1 to 30, 27,000 random cases), ``make
       window-close`` (10 cycles, run 032), the unit bench
       ``bank_closed_set_tb`` (register answer within 22 cycles with the copies
       in front)
   * - 30
     - The closed set was set aside because it left four mutants in the copy
       logic that no test at the ports reaches, and the changes of run 019
       left mutants under the bar as well. The plan now takes both without
       naming a test that reaches them. The landing check runs mutants at
       both levels, so the release 1.1 RTL cannot land as planned.
     - serious
     - Every survivor of runs 019 and 021 and of the new RTL has a test at the
       bank's ports in a bench of its own (``bank_corner_tb``,
       ``bank_compare_tb``, ``bank_write_race_tb``, ``bank_closed_tb``) or an
       argument in the run's mutant record where no port sequence shows it.
     - the sign-off's mutants check of the bank, runs 027, 028, 032, 034 and
       035
   * - 31
     - With one set of accumulators in flops, a product of the ending period
       that is added after its channel's copy lands in the new period. The
       plan lets the sequencer pick "the others", the channels with a
       closing product in flight, without saying that their copy waits for
       that product. A channel that closes on the epoch sample in slot 2
       leaves the lane in cycle 6 and may reach the integrators only in
       cycle 16, so it is not yet in the squarer's queue when the first
       copies are picked. The closed sums then miss one window and the next
       period starts with it. The specification still describes two sets
       and a clear by the loop unit.
     - moderate
     - A product of the new period waits until its channel's copy is picked and
       is then added in the cycle of the second write. The channels with a
       closing product in flight are copied last, after that product. The
       specification's integrators section describes one set and the copy at
       ``LANES`` = 2.
     - ``make window-close``, the cycle model, ``integ_tb`` and
       ``bank_closed_set_tb`` (every copy against a model of the products by
       period)
   * - 32
     - The loop unit reads a channel's two closed words from the loop state
       at the start of its service. If an early epoch's copy falls between
       the two reads (the epoch sample at ``S + 64 + 64*j``, with the second
       read held off the port by a higher user), channel ``j`` is served
       from the sums of two different periods.
     - moderate
     - The loop unit reads a channel's two closed words in consecutive cycles,
       ahead of the observable return and with the moment unit held, so no copy
       falls between them.
     - ``loop_tb`` (the two reads back to back), ``+test=tracking+early_epoch``
   * - 33
     - The closed set takes loop state words 24 to 35, which registers
       0x230 to 0x247 reach. The interface lists only words ``4*j + w``, and
       the specification tells software to rewrite 0x200 to 0x27F after a
       core reset. A register write there between a copy and the loop unit's
       read replaces a channel's closed sums.
     - moderate
     - The interface gives words 24 to 35 as the closed set at ``LANES`` = 2. A
       register write there is accepted and overwritten by the next copy, and a
       write between a copy and the loop unit's read of that channel changes
       that channel's update, which the interface states.
     - ``bank_closed_set_tb`` (the closed set registers read against the model)
   * - 34
     - A register read of a lane context waits until the pipeline presents
       its slot, and the lane makes its slots only from ``smp_valid``. With
       ``rst_smp_n`` held, with ``clk_smp`` stopped, after a core reset
       before the first sample, or at any time after ``CTRL.BIST_START``
       (the fan-out stops until the next core reset), no slot is presented.
       The read gets no ``cfg_rvalid`` within 24 cycles and the ring reports
       a timeout. The read also stays pending in the bank, so the next
       request to that bank meets it and takes its ``cfg_rvalid``. After
       ``rst_ring_n`` the ring node's core side waits for an answer that does
       not come. A disabled channel is not presented at all if the context
       stage loads only on enabled slots.
     - serious
     - Not applicable. The lanes keep their context read port (run 028): the
       observable engine reads it in back-to-back cycles, and a read that waits
       for its slot would roughly double the observable time, past the bound at
       ``LANES`` = 5.
     - none needed, the plan records why the change was not made
   * - 35
     - A read that meets a write is said to return the word as it stood
       before the write. A loop write that is used from sample
       ``S + 128 + 64*j`` and a window message applied before the channel's
       next sample must be in the context stage when the slot is presented,
       so a read from that stage returns the new word. For the words that a
       sample changes (phases, ``win_left``, the generator) the stage holds
       them before the presented sample, while the context registers show
       them two cycles later. Which value a read returns is not defined, so
       the model and the RTL can differ.
     - moderate
     - Not applicable, for the reason of finding 34.
     - none needed
   * - 36
     - The lanes lose their context read port and a pure delay stage, but
       the plan does not say where the observable step now reads the
       context, nor whether ``D = 6`` still holds. If the observable step
       takes the context stage, ``n`` must count the samples processed
       before that stage's snapshot, or every carrier word is off by one
       ``car_rate``. A change of ``D`` moves the period's completion in the
       integrators, the loop unit and the model.
     - moderate
     - The lanes keep their read port, so the observable engine reads as
       before. The lane without its delay stage still dumps in the third cycle
       after the proc, so ``D`` = 6 holds, and the controller counts the
       samples that a context shows one cycle earlier.
     - ``+test=tracking+early_epoch`` and ``+test=windows+window_rate``
       (observables and the window bound against the model), ``make window-
       close`` (run 028)
   * - 37
     - The stage flops are still cleared by the net from the top's
       synchronizer at the west end, so the recovery path to ``u_bank2``
       crosses about 3 mm of spine and then runs from the bank's pin to the
       unit regions, up to 1.2 mm for the SRAM strips. The plan places no
       stage flop and gives no budget for the bank's ``rst_core_n`` pin.
       The top's own flops (the spine's tap registers at all four banks, the
       FIFO's read side in the band, the pocket) stay on one net as before.
       A stage flop that misses recovery releases its unit one cycle after
       the others.
     - moderate
     - Each bank has one stage flop a unit, placed with its unit by the placer.
       The hop from the top's synchronizer to a bank's stage flops keeps +1.421
       ns of recovery slack and the bank's own worst recovery path +0.971 ns
       (run 031), so both are timed in one cycle with margin. The top's own
       flops stay on the synchronizer's net.
     - sign-off timing (recovery and removal at both corners, each level),
       ``make flat`` and ``make ir-timing``
   * - 38
     - The planned test makes a register access to a bank in the first cycle
       after that bank's reset ends. Through the ports that cannot happen,
       because the ring node's synchronizer, the core bus and the spine's
       tap register lie between the ring and the bank, so the test would
       not reach the case that it names.
     - minor
     - The first-cycle test is made at the bank's own ports, where a register
       access, a sample and an aiding message can arrive in the bank's first
       cycle out of reset. At the top every strobe into a bank starts from a
       register that the top's reset clears, so the first one reaches a bank on
       the third edge, and the bank's assertion checks in every run that no
       strobe arrives while its stage holds it.
     - ``bank_reset_tb`` (accesses in the first cycle, strobes in the cycle
       before dropped), the assertion in the bank in every bench run
   * - 39
     - With ``test_mode`` high the stage is bypassed, so no scan pattern
       observes a stage flop or controls the bypass multiplexer's functional
       input. Their faults are untestable, and in ``func`` the bypass input
       is a second recovery path from the synchronizer unless ``test_mode``
       is held at 0 in the constraints.
     - minor
     - The ``func`` constraints hold ``test_mode`` at 0 at both levels, so the
       bypass is not a timed path in ``func``. The stage flops and the bypass
       multiplexer's functional input are not observed by scan, which the test
       notes list as untestable.
     - sign-off timing in ``func``, scan shift simulation
   * - 40
     - The bank needs 111,000 um2 of savings (from 0.695 to 0.584 mm2). The
       measured rows give 65,400 um2 routed and the two lane rows 28,200 um2
       in synthesis, about 33,800 routed at a fifth more. That is about
       99,200 um2 in all, which leaves the bank at about 63.0% (63.4% if
       the lane figures are taken as routed). The two rows still to be
       measured must find 12,000 to 17,000 um2, and the plan gives no total.
       The run 021 figures in the plan's earlier text (47,000 saved, 17,700
       given back) come to 29,300 um2, not 31,600. The fix of finding 34
       also takes back part of the read port's saving.
     - serious
     - The plan's table gives each change with what it gained routed and the
       total. Release 1.1 measures the result and keeps the bank's utilization
       in the pending list with its figure and what limits it.
     - the release 1.1 run in ``runs/`` against the budget by unit,
       ``check_floorplan``
   * - 41
     - A pause of N cycles stops the fan-out for N + 6 cycles. The FIFO's
       write side sees reads three ``clk_smp`` cycles late, so only about 12
       of its 16 entries are free when the fan-out stops. A pause of 31
       cycles drops a sample at some clock phases, 34 cycles one or two, 60
       cycles nine or ten, against the "about 50 cycles" first written.
     - serious
     - The specification gives the measured limit (30 cycles without loss)
       and the drops of longer pauses, counted in ``gap`` and ``SMP_DROPS``.
       The FIFO keeps 16 entries.
     - ``+test=pause`` (short pauses lose nothing, a long pause drops and
       counts samples)
   * - 42
     - After a bank's march its window ring and loop unit stay stopped, so a
       register read of its loop state, weight table or window ring while a
       later level marches is neither granted nor answered, and the ring
       reports a timeout.
     - serious
     - From the first operation to the next core reset a register access to
       an SRAM-backed address of the bank is answered at once with 0.
     - ``+test=bist`` (reads of a bank that has marched, during a later
       level)
   * - 43
     - The march did not stop the aiding input, so an aiding message reached
       a bank whose ``bist_en`` was high, against the bank's port rule, and
       the bank's queue overflowed after four messages.
     - serious
     - ``BIST_START`` stops the aiding input as a pause does, until the next
       core reset.
     - the bank's assertion on its ports, ``+test=bist`` with aiding during
       the march
   * - 44
     - ``BIST_START`` pulls ``meas_valid`` low under a word that has not
       moved, against the output handshake, also in the middle of a pause.
     - serious
     - The march keeps a word that has not moved on ``meas_data`` until
       ``meas_ready`` takes it, and loads none after it until the core reset.
       The interface lists no exception to the handshake.
     - ``+test=bist``: a word held across the start of the march for 4,000
       cycles, and one released in the cycle the stop takes effect; the
       handshake check has no exception during the march (fails on release
       1.3's RTL)
   * - 45
     - A register access that arrives in the two cycles after ``bist_en``
       falls, while the collar still blocks the functional port, could be
       granted and return the SRAM's stale output.
     - minor
     - Register accesses, the observable return and aiding writes are
       granted only once the units go on (F + 3 after the collars took the
       enable), within the 24-cycle answer.
     - ``bank_closed_tb +test=stop``, the loop unit's assertions on missing
       read data (now also while stopped)
   * - 46
     - An operation that reaches the bank before cycle 34 is silently
       dropped by the collars, and the bank's BIST bench started its writes
       one cycle after ``bist_en``, so words 0 to 33 went untested.
     - minor
     - Such an operation still stops the units until the core reset, and an
       assertion in the bank flags it. The bank's BIST benches wait 40
       cycles, as the controller does.
     - the bank's assertion (seen to fire 32 times with the old one-cycle
       wait), ``bank_bist_tb``, ``bank_compare_tb``, ``bank_corner_tb``
   * - 47
     - A second ``BIST_PAUSE`` write during a pause, and the register's read
       value after cycle N, were not specified. A restart could drop the
       banks' ``bist_en`` for a cycle and raise it again before the units had
       gone on.
     - minor
     - A write during a pause is ignored, the register reads 0 from cycle N
       on, and ``bist_en`` must stay low until the units have gone on.
     - ``+test=pause``
   * - 48
     - A long pause just after the epoch sample holds the observable return,
       so the last word leaves later than 300 cycles after the epoch sample.
     - minor
     - The 300-cycle bound counts only cycles in which the bank is not
       stopped.
     - ``+test=pause``
   * - 49
     - The drain was given as 32 cycles in one place and 33 in another, and
       the copy's end was derived from the top's hold rather than the bank's
       own port rule.
     - minor
     - The specification gives the collar's cycle once per level (bank
       cycle 33, pause cycle 34) and the plan derives the copy's end (cycle
       28) from the bank's rule, which leaves four cycles of margin.
     - review of the documents
   * - 50
     - ``BIST_START`` is written while a word waits on ``meas_data`` with
       ``meas_ready`` low, and ``meas_ready`` stays low for 4,000 cycles,
       past the march of the top's three SRAMs (about 2,600 cycles, the
       output FIFO included). The start reaches the controller in cycle -1,
       and the edge that ends it raises the stop. From cycle 0 ``aid_ready``
       is low, the fan-out, the formatter and the output queue's pop are
       stopped, and ``meas_valid`` takes ``meas_valid & ~meas_ready`` on
       every edge, so it stays high. ``meas_data`` loads only on a pop and
       keeps the word, and the march writes the FIFO's SRAM, never the queue
       or the output register. The word leaves in the cycle in which
       ``meas_ready`` rises, and ``meas_valid`` is low from the next cycle
       until the core reset. Release 1.3 withdrew the word in cycle 1.
     - none
     - None needed.
     - ``+test=bist`` (word held 4,000 cycles into the march, two errors on
       the release 1.3 RTL), at ``LANES`` = 2, 4 and 5 in Verilator and at
       2 in the four-state simulator, and ``make march`` on the revised
       routed top
   * - 51
     - ``meas_ready`` rises in cycle 0, 1 or -1 of the march. From cycle 0
       the held word leaves at the end of cycle 0, as it did in release 1.3,
       so that case alone does not tell the revision from the old design.
       From cycle 1 it leaves at the end of cycle 1, where release 1.3 had
       withdrawn it. From cycle -1 the held word leaves on the edge that
       raises the stop, and the same edge loads the next queued word,
       because the pop is decided in cycle -1. That word is on ``meas_data``
       in cycle 0 and is kept like a held one until it is taken. The revised
       bench tests only cycles 0 and 4,000, and ``meas_ready`` never falls in
       a march once the held word has left, so a design that raises
       ``meas_valid`` again with the stale word whenever ``meas_ready`` is
       low (``meas_valid <= ~meas_ready`` under the stop) passes it.
     - minor
     - The bench also releases the word in cycles -1 and 1, checks that in
       the first case exactly the next word leaves, in cycle 0, and takes
       words at random for 600 cycles once the held word has left.
     - ``+test=bist`` with the added cases: the mutant above passes the
       revised bench and fails the extended one (508 errors), the revised
       RTL and routed top pass, and release 1.3's routed top fails (7
       errors)
   * - 52
     - A core reset while a word is held, before any march and 600 cycles
       into one. ``rst_core_n`` clears ``meas_valid`` asynchronously, so it
       is low within the reset as the specification requires (section
       Resets), and the controller returns to idle with the stop cleared.
       The queue count and the FIFO pointers are cleared, and ``meas_data``,
       which has no reset, keeps the old word behind a low ``meas_valid``.
       The netlist patch leaves the register's reset pin as it was. No word
       leaves until the next record, which arrives whole. The revised bench
       had neither case.
     - none
     - None in the design. The bench adds both cases, and the interface
       names the core reset as the one way a word that has not moved is
       withdrawn (finding 61).
     - ``+test=bist`` with the added cases (``meas_valid`` low in the reset,
       no word for 400 cycles after it, the next record checked whole)
   * - 53
     - A pause of 2,400 cycles starts while a word is held, and
       ``BIST_START`` is written 100 cycles into it. During the pause the
       output loads only when the port takes a word or holds none, and the
       pop is blocked, so the word stays. The start of the march clears the
       pause and raises the stop on the same edge, so the held-word rule of
       the stop follows the pause's with no cycle between them in which the
       word could be withdrawn or replaced. The word leaves when
       ``meas_ready`` rises, in cycle 200 of the march in the test. In the
       netlist the pause term stays in the base's next state, which the
       patch keeps. The revised bench started its only march in a pause from
       idle, with no word on the port.
     - none
     - None in the design. The bench adds the case, and the pause monitor
       accepts more than one pause ended by ``BIST_START``.
     - ``+test=bist`` with the added case (word held through the pause and
       released in cycle 200 of the march, failing on the release 1.3 RTL)
   * - 54
     - A later change takes a spare flop. The plan takes its reset from the
       nearest net of its domain's synchronized reset, keeps its scan pins as
       built and times its hold at sign-off. In the bank each unit's reset
       passes a multiplexer after its stage flop, which ``test_mode`` turns
       to ``rst_core_n``, and the stage flops' own outputs are synchronized
       reset nets too. A spare flop reset from one of them would be reset by
       shift data in test. A new reset load also needs recovery and removal
       timing and room under the fanout limit of 8. For scan, the metal-only
       stage cannot take a spare flop at all, because it counts the next
       flop's scan input on the flop's output as a use and stops (a trial on
       ``spare_c01_flop`` of the top stopped there). For hold, the cluster's
       buffer and two inverters are the only delay that a metal-only change
       can add, and a bank spare flop stands up to 171 um from its cluster,
       on a clock leaf that need not be its data source's. At the top the
       spare flops' scan enable is open (finding 55).
     - minor
     - The plan takes a used flop's reset from the net after its unit's
       test-mode multiplexer, or a buffer of it, with recovery, removal and
       fanout checked, and names the cluster's buffer and inverter pair for
       a hold miss. The metal-only stage's spare check ignores loads on scan
       inputs, as ``check_floorplan`` does.
     - a trial of the metal-only stage on a spare flop, sign-off timing of
       recovery and removal
   * - 55
     - The top's 24 spare flops are created at placement, after the scan
       swap has joined every scan flop's ``SCE`` to ``scan_en``, and the
       stitch connects only their scan input and output. Their ``SCE`` pins
       are open in the routed top of release 1.3 and so of release 1.3.1. In
       shift their multiplexer select floats, and the six top chains that
       hold them (chains 0 to 5, two to nine spares each) do not shift. The
       equivalence job of the routed top stops on the open pin of
       ``spare_c18_flop``, so ``make equivalence`` fails at 66f5b16 and gives
       no verdict on either netlist. In function an open gate input can sit
       between the rails and draw current, and a later change that uses a
       top spare flop would get a flop whose select floats. The bank's spare
       flops take the next flop's scan enable and shift. Rule ``spares`` of
       ``check_floorplan`` exempts ``SCE`` from its tie check and checks no
       connection for it, and rule ``scan`` checks only the cell type, so
       both pass.
     - serious
     - Mended in release 1.3 before its sign-off: the top's spare step joins
       each new flop's ``SCE`` to ``scan_en``, as the scan swap does, and
       rule ``spares`` requires every spare flop's ``SCE`` to come from
       ``scan_en`` on a net of eight loads at most (seen to fail on the
       build with the open pins).
     - ``make scan-shift`` (6 of 40 chains fail at 66f5b16, all 40 shift with
       the 24 pins joined to ``scan_en`` in a copy of the netlist), ``make
       equivalence-top``, rule ``spares`` once extended
   * - 56
     - The equivalence job of a routed level takes a spare off only when
       every load of its output is a scan input or another unused spare. At
       the top the repairs put buffers on the scan path of three spare flops
       (``spare_c06_q`` drives two slew buffers toward ``scan_out[5]``,
       ``spare_c18_q`` a rebuffer and ``spare_c20_q`` a hold buffer). These
       stay in the job as registers with no partner, so with the open pins
       of finding 55 joined the top's layout job still ends undecided, for
       release 1.3 and for the revision. The revision's statement that its
       netlist is proved equal to the resynthesised RTL register by register
       is therefore not shown by ``make equivalence-eco``, which fails.
     - serious
     - Mended in release 1.3 before its sign-off: the equivalence job
       follows a spare's loads through buffers and delay cells to scan
       inputs, in a commit of its own in ``tools/``; the top's layout job
       then takes all 384 spares off and is equivalent.
     - ``make equivalence-top``, ``make equivalence-eco`` (with findings 55
       and 56 mended in a copy of the revised netlist the layout job is
       equivalent register by register)
   * - 57
     - The netlist patch keeps the base's next state of ``meas_valid`` (net
       ``u_meas/_0794_``, an ``o21ai`` output) and ORs in ``meas_valid &
       ~meas_ready`` through three spares of cluster c01. Synthesis folded
       the register's enable into that net, so it is the whole next state:
       0 under the stop, ``~pause & out_enable & queued`` when the port takes
       a word or holds none, and ``meas_valid`` otherwise. Outside the stop
       the added term is 1 only when a word is held and not taken, where the
       base's next state is already 1. Under the stop the base gives 0 and
       the sum is the held term. The sum equals the revised RTL for every
       input combination, and equals the resynthesised next state
       ``(meas_valid & ~meas_ready) | (~bist_stop & ~pause & out_enable &
       queued)``. The register's scan path and reset are unchanged.
     - none
     - None needed.
     - the top's layout equivalence job on the revised netlist (equivalent
       register by register once findings 55 and 56 are mended in a copy,
       not equivalent with the two inputs of the new ``nor2b`` swapped),
       ``make march`` on the revised routed top with the extended bench
   * - 58
     - The patch adds the ``nor2b`` input to ``meas_valid``'s register output
       and routes the register's next state through ``nor2`` and ``inv`` at
       cluster c01, 137 to 148 um away. The stage's figures were reproduced
       on a rebuild of 66f5b16. The register output already runs west past
       the cluster to the output buffer, so the branch adds about 2 fF and
       the output path loses 12 ps, from 2.030 to 2.018 ns of slack against
       the 3.2 ns budget at the slow corner. From ``meas_ready`` (2.6 ns) the
       worst path to the register goes from 2.214 to 1.646 ns, because the
       base's last gate now drives the wire to the spares and the two spare
       gates drive it back (0.57 ns). The paths from ``meas_ready`` to the
       ``meas_data`` enables, which the stage does not list, lose 19 ps
       (0.781 to 0.762 ns). Every path into the register now passes two more
       gates and about 280 um of wire, so hold improves: 0.171 to 0.200 ns
       at the fast corner, 0.546 to 0.623 ns at the slow one, and 0.195 to
       0.198 ns at the output. The level's worst setup (0.331 ns) and hold
       (0.099 ns) do not change.
     - none
     - None needed. Listing the endpoints of the loaded input net as well
       would show the ``meas_data`` paths in the stage's report.
     - the metal-only stage's slacks before and after, sign-off timing of
       the revised top
   * - 59
     - A later change in the bank, with 9 clusters of 12 cells and a reach
       of 354 um. It can mend a few gates near a cluster on a path with
       slack, such as a new term on a register's next state, a polarity, a
       select or a repeater, and one new register a cluster. It cannot mend
       a change that needs more flops than one, because the bank's 9 spare
       flops are one a cluster and each stands up to 171 um from its
       cluster. It cannot change an SRAM's pins, only the logic in front of
       them within the memory inputs' timing. It cannot add a clock gate,
       because flops moved to a spare gate arrive about 0.2 ns later than
       their leaf, against the bank tree's 0.1 ns bound and the flat
       window's 0.05 ns margin, and no metal-only change rebalances a tree.
       It cannot change a path with less than about 1 ns of slack, since the
       top's patch cost 0.57 ns for a 140 um detour, and 1,976 of the bank's
       13,610 endpoints have less than 1 ns. It cannot add a bit to a lane's
       context registers, which sit behind one clock gate a slot, while the
       spare flops sit on ungated leaves. Every bank change also changes all
       four banks and needs the bank's views, the top's timing, the flat
       skew and the drop checked again, and the metal-only stage is written
       for the top only.
     - minor
     - The plan, section Spare cells, lists what the spares can and cannot
       mend. The bank's spare flops stand up to 171 um from their clusters,
       so their reach is larger than the gates'.
     - the bank's spare step (flop distances from their clusters), the
       routed bank's slack distribution, the top's patch as a measured
       detour
   * - 60
     - Each bank spare flop takes the scan-enable net of the flop after it
       in its chain. Five of the nine nets (clusters c02, c04, c05, c06 and
       c07) then drive nine loads, over the fanout limit of 8 that the plan
       keeps on the clock leaves. The timer does not report them because
       ``scan_en`` is a constant in both modes, so neither sign-off nor
       ``check_floorplan`` sees the excess.
     - minor
     - Mended in release 1.3 before its sign-off: the spare step takes the
       next flop's scan-enable net only if it has room, else the nearest one
       that has, and rule ``spares`` counts the loads (it failed on the five
       nets of the earlier build).
     - a count of loads on the spare flops' scan-enable nets in the routed
       bank, rule ``spares`` once extended
   * - 61
     - Release 1.3.1 keeps a held word through the march, but the interface,
       section Handshakes, still gives the start of the memory test as the
       one exception that withdraws a word, the specification, section
       Memory BIST, says that a word that has not moved is withdrawn, and
       finding 44 says the withdrawal was kept. A testbench or receiver
       written from the documents expects ``meas_valid`` low in cycle 1 of
       the march, and the revision's sign-off configuration names the
       unchanged specification.
     - minor
     - The interface states that a word stays on ``meas_data`` until it is
       taken and that only a core reset withdraws one, the specification
       that a word on ``meas_data`` stays until it is taken and none
       follows, and finding 44 gives the fix of release 1.3.1.
     - review of the documents
   * - 62
     - The spare mix, ties and marks. Every cluster holds the plan's 12
       cells, three low ties of eight inputs and one high tie for the flop's
       reset, and rule ``spares`` passes at both levels (9 and 24 clusters,
       reach 353.6 and 258.1 um). All 144 bank spares, all 384 top spares
       and their 36 and 96 tie nets carry the do-not-touch mark in the
       routed databases, and the metal-only stage puts the mark back on the
       three cells it uses. The repairs may still buffer a spare flop's
       output net, which is not marked (finding 56).
     - none
     - None needed.
     - ``make check-floorplan`` (rule ``spares``), the marks read from the
       routed databases
   * - 63
     - The plan gives the spare figures and the trial of bank spares placed
       before the tree as run 040, but ``runs/`` has no record of run 040.
       The spare step marks the tie nets do-not-touch in two identical
       loops, the comment on reading the constraints in the flow's common
       procedures now stands above the new procedure for the spare flops'
       marks, and the revised RTL's comment names a review finding instead
       of the rule that it keeps.
     - minor
     - Run 040 is recorded in ``runs/``. The loop was merged, the comment
       put back above its procedure, and the RTL comment states the rule.
     - review of the documents and scripts
   * - 64
     - At ``LANES`` = 2, with ``LOOP_ENABLE`` 0 and bank 0's ``CAR_IF`` at
       0x13572468, a ring write of ``BIST_PAUSE`` = 1500 is followed by an
       epoch, a write of 0x01234569 to 0x1050 (bank 0, channel 5,
       ``car_rate``) in the next frame, which is held, a write of 0x40000002
       to 0x1053 (channel 5, ``code_rate``) in the frame after, which waits
       for the first, and twelve reads of 0x1601 back to back. The bank's
       assertion on the 24-cycle answer fires. With assertions off, the first
       five reads return status 2 and the sixth status 1 with data 0,
       channel 5's ``code_rate`` is never written, and channel 0's
       ``car_phase`` takes bytes 4 to 7 of a later read frame. The bank's
       sequencer waited without bound for its one-entry hold and then loaded
       the request registers, which a later request had overwritten. The
       ring node timed out after 32 cycles, started the next request and
       took any bank's ``cfg_rvalid`` as its answer.
     - serious
     - The hold has an entry for every held write that can reach a bank in
       one observable window (one at ``LANES`` = 2, two at 3 to 5), so each
       is accepted at once and answered within 24 cycles. Entries are
       applied once their channel's words are sent, the older first. A held
       write waits for room only when a stop for the memory test lengthens
       the window, and assertions flag a wait without one and, with one
       entry, a window as long as a ring frame. A bank request that times out stays in progress in its
       bank. Until its answer comes the ring node starts no other request to
       that bank and gives that bank's frames status 0, and it takes only
       the addressed bank's answer.
     - ``+test=irregular+held_writes+rates_pair`` (test ``held_writes``), the ring
       unit testbench ``tb/unit/ring_tb.sv``
   * - 65
     - At ``LANES`` = 2, with bank 0's ``LOOP_CTRL`` at 0x0001 (gains 0) and
       ``code_rate`` 0x90000000, a rates message for channel 0 is taken on ``aid_*`` just after sample ``S + 114``, 14 samples
       before the rate sample ``S + 128``. The update takes ``car_rate``
       from the new message and ``code_rate`` from the previous message's
       ``AID_CODE``. The loop unit read word 1 and then word 0 two grants
       apart and granted the aiding's half write between them. The other
       order (the aiding writes word 0, the loop unit reads both words, the
       aiding writes word 1) was open too.
     - serious
     - The aiding writes no half of a message for the channel between the
       loop unit's two reads. If a message for the channel has only word 0
       written when the loop unit reads word 1, the loop unit takes the code
       rate from that message in the aiding queue. Every update therefore
       uses both rates of exactly one message. The specification gives the
       sample from which a message counts for the next update.
     - ``+test=irregular+held_writes+rates_pair`` (test ``rates_pair``), bank unit
       testbench ``tb/unit/bank_rates_tb.sv`` (446 of its trials mix the
       rates on the RTL before the fix)
   * - 66
     - The first fix of finding 65 made the loop unit wait, before reading
       word 1, while a message for its channel had only word 0 written. At
       ``LANES`` = 2, with samples every three cycles and full-bank moment
       bursts, three rates messages for channel 0 eight cycles apart around
       the late sample ``S + 112`` and a register read of 0x200 just after
       it, the port served the register read, then the aiding's second half,
       then the loop's reads. The loop reached its ready state 5 cycles
       after the rate sample, and the assertion "channel 0 not ready at its
       rate sample" fired in 165 of 4,896 trials of a bank-level sweep of
       epoch phase, aiding offset and read offset. The parent commit failed
       none.
     - serious
     - The loop unit no longer waits. It reads word 1 at once and takes the
       code rate from the half-written message at the head of the aiding
       queue (94a479f). The same sweep fires nothing.
     - bank unit testbench ``tb/unit/bank_rates_tb.sv`` (1,496 trials of
       epoch phase, aiding offset and read offset; 130 fail on the first
       fix), the loop's assertion in every bench
   * - 67
     - With the first fix of finding 64, a third held write to bank 1 during
       a long ``BIST_PAUSE`` timed out and made the ring node give status 0
       to frames for all four banks until the pause and the window ended,
       up to about 65,800 cycles. The node's late flag also cleared on any
       bank's answer.
     - minor
     - One late flag per bank, set for the addressed bank at its timeout and
       cleared by that bank's answer. Only frames to a late bank get status
       0, and read data is taken from the addressed bank alone (94a479f).
     - ring unit testbench ``tb/unit/ring_tb.sv``
   * - 68
     - A register write to word 5 of channel ``c`` arrives in the
       observable window and is held. An aiding window message for ``c``
       arrives after it and is applied at once. The held write is applied
       later and overwrites ``win_len`` and ``win_left``, against the rule
       that window fields are applied in arrival order. This was so with
       the one-entry hold too.
     - minor
     - Not changed in the design. *Interface*, Requests that meet, states
       that a held register write stands over a window message that arrived
       after it.
     - none
   * - 69
     - In the cycle in which the epoch sample is at the bank's port register,
       the observable engine still names channel ``N``, so a context write
       whose request is decoded in that cycle is not held and reaches the
       context one cycle later, after the epoch sample. Found by reading the
       RTL. Whether an observable word then differs from the stated rule was
       not shown.
     - note
     - Not changed. Open.
     - none
   * - 70
     - At ``LANES`` = 3, with every channel of a bank in step at
       ``code_rate`` 0xFFFFFFFF and 8-chip windows, each bank closes nine
       windows on one sample every 16 samples. The nine staging writes of
       each burst held the moment unit's next fetch back by up to nine
       cycles, so a burst took about 55 cycles of moment work against 48 to
       50 cycles between bursts. The ring's backlog grew, the read entries
       came later from channel to channel, and the loop unit became ready
       for its rate sample up to 50 samples late, so new rates came late
       and records were wrong. At ``LANES`` = 5 the same cause left the
       loop unit ready one cycle before its rate sample in the worst phase
       of the bursts.
     - moderate
     - At 3 lanes and more the moment unit's fetch goes ahead of the
       staging queue's writes (22c4e78). The specification gives the moment
       unit's load at every ``LANES``. At ``LANES`` = 2 the logic is as
       before, and the RTL is equivalent to release 1.5's netlists.
     - ``+test=window_rate`` and ``+test=window_loops`` at ``LANES`` = 3
       and 5, ``window_loops`` at 2 in ``+test=windows+window_rate+window_loops``,
       the loop's assertion in every bench (run 044)
