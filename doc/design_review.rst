Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second set of cases came later from a reading of the same two documents. Each
row gives the failing case, its severity, what the design does about it, and the test or
run that covers it. Bench runs are named by their ``+test`` argument (see the verification
page). A row whose cover has not run yet says so.

Two later changes of the architecture went through the same review, each by a reviewer who
had no part in it and got only the requirements, the specification and the floorplan page:
the supply mesh on M8 and M9 (rows M1 to M6) and the clock structure of run 7 (rows C1
and on). The LPDDR5X-8533 grade's plan (the floorplan page's grade section) went to a
reviewer who got only the requirements, the grade's limits and the plan (rows G1 to G10),
and the review of release 1.1's records gave rows V1 to V3. Release 2.1's metal-only plan
(the floorplan page's "Release 2.1", with the spare plan and the interface page's registers)
went to a reviewer who got only the requirements, the grade's limits and that plan (rows E1
to E7). Five faults seen at the ports of release 2.1's RTL, four of them also on release
1.0's, gave rows P1 to P5, which release 2.2 repairs in a new layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A pretree delta of 1 from a length of 0 gives 16. At 4 bits a length of 16 is stored
       as 0, the longest codes get no list entry, and the next block deltas from a wrong base.
     - high
     - Lengths are 5 bits, 12 to a ``u_lengths`` word (42 main and 21 length words).
     - Case ``len16`` in ``+test=review``: trees with 16-bit codes and a second block that
       deltas from them.
   * - R2
     - An E8 at byte 12 of a line whose operand ends in the next line is sent before the
       next line exists when that line is built from literals.
     - high
     - The output stage holds each line until the next one is scanned, or the frame or job
       ends.
     - Case ``e8_lines`` in ``+test=review``: E8 at bytes 11 to 15, operands in and out of
       range, the next line built one literal at a time, at a frame end and the job end.
   * - R3
     - With 56 bytes written, a match of offset 44 reads line 0, which is in neither the
       line register nor the write queue, so a rule based on byte distance returns old data.
     - high
     - Hits are decided by line number against the line register and the write queue. Only
       misses read a bank.
     - Case ``offsets`` in ``+test=review``: offsets 1 to 80 at every alignment, and reads on
       the bank that the queue writes.
   * - R4
     - A registered ``m_axis_tready`` cannot complete a handshake without repeating or
       dropping a beat.
     - medium
     - ``m_axis_tready`` drives the output register's load enable. A two-entry skid buffer
       gives the E8 pipeline a registered ready.
     - Random ``tready`` with hold assertions in every bench run. The ``tready`` input path at
       SS: 111.9 ps short in run 2, met after the byte count moved one cycle later (run 3),
       and timed again by the sign-off runs on the routed design (runs 5 and 6; in run 6
       setup passed at every corner).
   * - R5
     - The single-port lengths macro gives one word per cycle, so lanes beyond 12 idle.
     - low
     - ``REBUILD_LANES`` is 8 to 12.
     - ``REBUILD_CYCLES`` read back in ``+test=regs`` and compared with 745 / lanes + 500.
   * - R6
     - At power-up the idle control reports no job, the gated trees get no edge, and flops
       keep their power-up values after release.
     - high
     - Every gated tree is enabled while any reset is asserted and for 16 ``clk_core``
       cycles after the last release.
     - The four-state reset check (``scripts/reset_check.sh``) and ``+test=resets`` with each
       reset applied while idle.
   * - R7
     - A phase-counter clear held to the synchronized release loses a ``div_sync`` that came
       earlier, and a late ``div_sync`` gives ``clk_dec`` a 1 ns cycle.
     - high
     - The counter has no reset and is loaded only by ``div_sync``. An aligned flag holds
       every domain in reset until ``div_sync``. A disagreeing ``div_sync`` while a domain
       runs is ignored and reported.
     - ``+test=divsync``: early, late, missing and disagreeing pulses.
   * - R8
     - ``rst_dec_n`` alone loses an accepted AXI4-Lite read or write and clears ``STATUS``.
     - high
     - The AXI4-Lite slave, the registers and ``irq`` are reset only by the block reset. A
       domain reset ends the job and sets ``ABORT``.
     - ``+test=resets``: ``rst_dec_n`` between AR and R, between AW and W, and mid-job.
   * - R9
     - A synchronously reset ``s_axis_tready`` stays high into the next ``clk_in`` edge, and
       ``rst_core_n`` under backpressure drops ``m_axis_tvalid`` without a handshake.
     - high
     - Each domain's handshake outputs are masked by its reset synchronizer, which asserts
       asynchronously. The stream ports share their interface resets with their peers. A
       packet cut by another domain's reset is closed with ``tlast``.
     - ``+test=resets``: each reset at every ``clk_core`` phase of a ``clk_in`` cycle with
       ``tvalid`` high, ``rst_core_n`` under backpressure, ``rst_dec_n`` and ``rst_in_n``
       mid-packet.
   * - R10
     - After ``rst_dec_n`` mid-job, the rest of the aborted stream is parsed as the next
       job's header.
     - medium
     - After an abort or error the input drains through the job's ``tlast`` word and counts
       the words. A ``tlast`` before ``OUT_SIZE`` bytes is error 6.
     - ``+test=errors`` (``early_tlast``, ``long_stream``) and ``+test=resets`` (abort, then a
       good job).
   * - R11
     - Flops on the ungated root arrive about 200 ps before the leaves and break skew and
       the ``div_sync`` port register.
     - high
     - Only the clock mux and the clock gates sit at the root. Every flop, those of the
       clock generator included, is at a leaf.
     - Run 4 showed the case: the clock generator's registers sat at 195 ps against about
       500 ps for the gated leaves. The tree stage now delays every early leaf, and
       ``scripts/clock_report.sh`` and the sign-off's clocks check measure the routed
       design (runs 5 and 6; in run 6 the skew within each domain and at the crossing
       flops met 80 ps at SS and FF, and the port skew passed).
   * - R12
     - The power grid had no layer between M6 and M8, and 40 mW over the history row drops
       about 2.8%.
     - high
     - M7 straps, a dense M8 and M9 mesh over the whole core (which covers the history
       row), pads modelled as 16 um squares on a 40 um pitch, and a drop analysis on the
       floorplan grid with the macros' own power plus 5 mW a bank and 1 mW for each other
       macro.
     - The drop analysis in the flow (0.97% and 1.27% on the floorplan grid, 1.77% and
       1.78% placed; see the floorplan page), and the sign-off's grid and ir checks on
       the routed design (grid passed in runs 5 and 6; ir first ran in run 6, and in run
       6c read 0.66% on VDD and 0.82% on VSS at the pads' feed points).
   * - R13
     - The die centre falls inside a history bank, and ``u_inbuf`` flush west in R0 has its
       pins on the boundary.
     - medium
     - The clock cluster sits north of the history row below the ``clk_core`` pin.
       ``u_inbuf`` is MY.
     - ``scripts/check_floorplan`` on the placed design in CI.
   * - R14
     - The limits file allows 100,000 cells and has no insertion or skew goal.
     - medium
     - No change to the limits. The cell count is reported against the 50,000 estimate, and
       the project's own script measures the 80, 350 and 420 ps targets at every corner.
     - Not run yet: the skew and insertion script. Each miss stands in ``signoff/pending``.
   * - S1
     - A short stream is wholly in the input buffer, ``tlast`` included, when its job aborts,
       so a drain at the port discards the next job. After ``rst_in_n`` no ``tlast`` comes
       at all.
     - high
     - The drain works on the buffer's read side and stops at the job's own ``tlast`` word,
       wherever it is. A ``tlast due`` flag is set at job start and cleared when the
       ``tlast`` word is taken or by ``rst_in_n``, and a drain runs only while it is set.
     - ``+test=resets``: abort with the whole stream buffered, then a job whose words were
       already sent. ``rst_in_n`` mid-packet, then a new job.
   * - S2
     - Reset outputs that assert asynchronously are used as timed levels by other domains
       and by the idle control, so one flop can see an abort a cycle before another.
     - high
     - The asynchronous assertion only masks the domain's own handshake outputs. Every other
       use sees the reset through a two-flop synchronizer on ``clk_core`` and registers in
       each domain. The minimum reset length covers that delay.
     - ``+test=resets``: each reset at every ``clk_core`` phase of a ``clk_in`` cycle.
       Structure shown by the sign-off's crossings check, which passed for releases 1.0
       and 1.1 in run 20 (5 of 5 items each).
   * - S3
     - A ``div_sync`` in the last reset cycle, or at release, is lost because the aligned
       flag is cleared for as long as the resets are asserted, and the block stays in reset.
     - high
     - The flag is cleared only at the edge at which the block reset is first seen, and any
       later ``div_sync`` sets it, also while the resets are still asserted.
     - ``+test=divsync``: pulse in the last reset cycle and at release.
   * - S4
     - A match of offset 20 and length 32 starting at byte 8 of a line that holds 8 bytes
       reads a kept copy of that line whose bytes 8 to 15 are old.
     - high
     - In the rotate cycle, bytes of either source line written since the issue cycle are
       taken from the line register or the write queue.
     - Case ``offsets`` in ``+test=review`` (offsets 16 to 31 after a partial line).
   * - M1
     - The kit's DRC deck flags every V6 cut under an M7 strap (V6.M7.AUX.2) and every V7
       cut under an M8 strap (V7.M8.AUX.2). A one-crossing cell drawn to the grid's rules
       gave 28 and 175 errors. The stock grid uses no V6 or V7.
     - high
     - Not fixed in this release. The sign-off's drc counts both classes among a stock
       block's and passes (run 6c: 9,852 and 43,781 in the 89 windows it ran). A V6 array
       with cuts only along the strap's two long edges passed the one-crossing test; no V7
       inside a continuous M8 strap did. Listed as open in the README.
     - Sign-off drc, run 7.
   * - M2
     - The floorplan page's drop example takes an interior strap. At the core's edges the
       outer pads stand 28 to 35 um inside with no pad beyond, and at the east end of the
       history row the M8 sheet alone drops about 4.9 mV (0.78%).
     - medium
     - Example redone on the edge strip. The integration notes give the pad pattern that the
       block was closed to, and pads nearer the edges would halve the mesh's share.
     - Sign-off ir with the given feed points, run 7.
   * - M3
     - The M7 pitch leaves the last 9.66 um of the east side without VDD on M7, so 58% of
       ``u_hist[7]`` draws through M6 alone (7.3 mV in a resistor model, against 3.4 to
       4.2 mV for the other banks).
     - medium
     - One more M7 pair 1.6 um from the east edge (``flow/scripts/pdn.tcl``).
     - Sign-off ir, run 7.
   * - M4
     - Placement alone used 0.80% of the VDD drop, against the 0.5% held back for it, and
       the drop run models every net, clocks included, at one toggle in five cycles.
     - medium
     - The page states it. The bound is the sign-off's ir on the routed design with the
       bench workload's activity.
     - Sign-off ir, run 7.
   * - M5
     - The track table understates what the straps take: an M6 pair blocks 15.8% of the
       tracks (14% given), an M5 pair 8.6% (7% given), 18% over the banks and 36% over the
       other macros.
     - low
     - Table corrected, counting the spacing to wide metal.
     - Floorplan page.
   * - M6
     - The SoC's pad pattern (16 um pads at 40 um, VSS offset by 20 um) is stated as a fact,
       though the requirements do not give it, and every drop figure rests on it.
     - low
     - Given as an integration requirement, with the first pads' coordinates, in the
       integration notes.
     - Integration notes; the floorplan check compares the built feed points with the
       sign-off configuration.
   * - C1
     - A history bank's path (100 um trunk, 100 um top net, a 120 um middle net and the
       bank's leaf 60 um further) works out at 326 ps at SS on placement wires, 342 ps with
       the 5% late derate, 8 ps under the limit rather than the budget's 30. The budget had no
       row for the top net's length.
     - medium
     - Each macro pin has a leaf buffer of its own beside it (trial 4 of run 7), and the
       budget rows now carry the wire of each level. The tree stage's report uses the M5
       resistance without the trunks' wider rule, so it reads high.
     - Clock report of run 7 at SS: macros clk_core macros 288.2 to 302.2 ps, clk_dec macros 270.8 to 292.4 ps, all flops at most 305.0 ps.
   * - C2
     - A 150 um trunk to a divided tree gives the top buffer a 100 ps input slew and the
       tree 354 ps (372 ps derated), 48 ps under 420 rather than 100.
     - medium
     - The clock root's place keeps the longest trunk near 150 um. Wider trunk wires would
       halve their resistance but did not route clean (run 7), so the margins are stated
       from the measured run rather than from the budget.
     - Clock report of run 7 at SS: clk_in 252.4 to 283.9 ps, clk_dec 256.1 to 294.3 ps.
   * - C3
     - The leaf balance lifts only early leaves, so a divided leaf at the end of a long
       trunk can arrive 57 ps after the mean while a clk_core leaf sits 25 ps before it,
       82 ps apart at the crossing flops. At FF the lifted leaves drift earlier, since their
       delay buffers scale with the corner and the wires they stand in for do not.
     - medium
     - No change to the balance: the equal stage count keeps the late side close. The
       crossing skew is measured at both corners on the routed design.
     - Clock report of run 7: crossing skew 40.5 ps at SS and 21.8 ps at FF.
   * - C4
     - The specification said only the pin, the mux, the root buffer and the clock
       generator's registers toggle in idle. The gates' clock pins and the three free trees
       (clk_core_free, clk_dec_free, clk_in_free) run as well, and clk_in has no idle gate.
     - medium
     - Specification corrected. The idle figure is measured with every free tree running.
     - Idle power of run 7: 5.7% of full load (limit 15%).
   * - C5
     - The core loop's budget took about 45 ps for the flop's clock to output and setup;
       SDFHx1 at SS needs 70 to 80 ps and 17 to 25 ps.
     - low
     - Budget row rederived (about 830 ps of logic and wire).
     - Sign-off setup slack at SS: -14.0 ps in run 7, met in run 9 (+6.1 ps, SIGNOFF PASS) after the ECO's setup flavour swaps.
   * - G1
     - The clock budget section gives the routed tree 350.9 ps on its latest clk_core sink
       (run 7), over the 350 ps target, and the free leaves about 330 ps, so a gate enable
       loses about 250 ps and keeps about 600 ps at 937.5 ps, not 640.
     - high
     - Release 1.1's routed tree measures 305.1 ps (run 14), so the structure stays; the
       enable row is rederived from that arrival (about 600 ps).
     - Clock report of run 18: clk_core flops 265.6 to 320.8 ps at SS; sign-off setup
       +5.1 ps at SS.
   * - G2
     - The crossings were all given 907.5 ps. With the capturing clock's uncertainty,
       clk_core into clk_dec has 877.5 ps and into clk_in 817.5 ps, and the clk_dec and
       clk_in pair was missing.
     - medium
     - Table split by direction, with the skew between the trees on top.
     - Sign-off setup at SS (+5.1 ps) and the clock report's crossing skew (39.5 ps at
       most) of run 18.
   * - G3
     - The history read budget left out the 5% derate that the copy engine row applies:
       (937.5 - 240 - 30 - 25) / 1.05 is 612 ps, not 640.
     - medium
     - Rows rederived on one method (about 610 ps; decode loop about 1.45 ns).
     - Sign-off setup at SS of run 18 (+5.1 ps); the path was measured after the tree in
       run 16.
   * - G4
     - Hold is repaired at FF in func only. A scan hop from a clk_core_gated flop to a
       clk_dec_gated flop whose leaf is 40 ps later would miss by 28 ps in shift, and SS is
       not repaired at all.
     - medium
     - A chain never leaves its clock net, so no such hop exists, and FF has the least
       hold (release 1.0: the same worst path in both modes, 1.5 ps at FF and 14.9 ps at
       SS). The sign-off holds 5 ps at SS, TT and FF in both modes as goals. Run 18 then
       missed in shift on another path, the input stream's ports (-2.8 ps at FF), whose
       budget in shift counts from every flop's mean arrival, 23 ps before ``clk_in``'s:
       the ECO gives those ports 35 ps of hold in func.
     - Sign-off hold goals of ``signoff/lzxd_8533.toml``: run 18 missed (shift FF -2.8 ps,
       TT +5.0 ps); run 19 met them (+5.5 ps at FF in both modes).
   * - G5
     - A writable register bit needs a decode, an enable mux with its inverter, a reset
       gate and a read term, six gates, not three, and the spare flop has no reset pin and
       a tied clock.
     - medium
     - Every register has a synchronous reset, so a NOR2 before D serves; the fix table
       counts six gates, and a group holds twelve. A fix connects the flop's clock to the
       nearest leaf of its tree and times the added load.
     - Floorplan page, spare cells; not tried by an ECO yet.
   * - G6
     - Two groups (24 gates, 2 flops) cannot build release 1.1's ECO: 5 inverters, 3 AND3
       or AND4, a buffer and an OA211 are short, which takes at least 15 of the 13 cells
       left.
     - medium
     - Claim corrected to three neighbouring groups.
     - Floorplan page, spare cells.
   * - G7
     - The count left out the tie cells: 45 groups are 675 cells with them, not 585.
     - low
     - Count stated with the ties, against the placed cells (1.1%).
     - Spare report of run 18 (``5_2_spares.txt``): 585 spares and 90 tie cells.
   * - G8
     - The specification's ``m_axis_tready`` budget was 650 ps (1000 - 350), without the
       30 ps uncertainty that the grade table takes.
     - low
     - Specification corrected to 620 ps.
     - Sign-off port budgets, every run.
   * - G9
     - The divided clocks were said to be high for 0.5 ns and clk_core_free to run at
       1 GHz, which is wrong at 937.5 ps (468.75 ps high).
     - low
     - High time given as half a core period; the grade's periods added to the clock
       tables.
     - Constraints define the divided clocks by master edges only.
   * - G10
     - "The input stream and AXI4-Lite budgets scale with their clocks" is false, since the
       port delays stay in absolute time: AXI4-Lite loses 125 ps (815 ps left), the input
       stream 250 ps.
     - low
     - Figures given in the grade table.
     - Sign-off port budgets of run 18 (slack met in func at SS).
   * - V1
     - ``runs/signoff.csv`` held release 1.0's figures from run 8 (setup +6.4 ps, hold
       +0.5 ps), not the released run 9's (+6.1, +1.5 ps).
     - low
     - Recorded again from run 9's database (run 15's, byte for byte).
     - ``signoff run signoff/lzxd.toml --record`` on run 15's build (SIGNOFF PASS).
   * - V2
     - Release 1.1's hold stages kept two routing modes that the release does not use
       (``all`` from run 10 and ``incremental`` from run 13) with their script, which read
       as unfinished work.
     - low
     - Both removed; runs 10 and 13's records keep what they were and why they were
       dropped.
     - Run 20: ``make signoff-1.1`` on a fresh clone of e824932 with an empty build
       folder gave SIGNOFF PASS for ``lzxd`` and ``lzxd_eco1`` and final databases byte
       for byte those of runs 9 and 14 (``runs/run20_release.rst``).
   * - V3
     - The README retold the run history in its status and closed list.
     - low
     - README opens with the design, the picture and one targets table with a column a
       release, then the releases, then closed and open items; the history is in the runs
       page.
     - README.
   * - E1
     - The stage's gate-family check passes a netlist in which bit 3's read AO221 forces
       the bit low for ``IRQ_ENABLE`` through its C input instead of its B term; the read
       sum then leaves ``s_axil_rdata[3]`` at 0 with the enable set.
     - medium
     - The plan says that the check is a guard and that equivalence with the resynthesised
       RTL is the proof; the bench also runs on the ECO's netlist.
     - Sign-off of release 2.1 (equiv and gatesim), run 22.
   * - E2
     - The crossing budget into ``irq`` was given as about 830 ps, leaving out the clock to
       output and setup that its own derivation names (747.5 ps, about 710 ps after the
       derate).
     - medium
     - Budget restated as about 710 ps; the stage reports setup at ``irq``, whose paths from
       ``DONE`` and ``SYNC_MISMATCH`` now pass the new OR3 too.
     - ``spare_timing.txt`` of run 22 (endpoints of the change at SS, TT and FF).
   * - E3
     - Hold on the new flop to ``irq`` path was argued as on one leaf, but it crosses from
       ``clk_dec`` to ``clk_core``, whose trees may differ by up to 80 ps at the ``irq`` flop,
       and the stage's check read only the leaf's 23 registers.
     - medium
     - The stage reads setup and hold at ``irq``, ``s_axil_rdata[3]`` and the new flop at SS,
       TT and FF and fails under 5 ps of hold.
     - ``spare_timing.txt`` of run 22; the sign-off's hold goals in both modes.
   * - E4
     - The new flop becomes a crossing flop, and no check of the plan measured its skew to
       the ``irq`` flop against the 80 ps limit.
     - low
     - The new flop shares its leaf with the two enables that already cross into ``irq``,
       so its crossing skew is theirs to within its branch; the clock report measures the
       crossings on release 2.1's database.
     - Clock report of ``make signoff`` on release 2.1 (run 22).
   * - E5
     - Counts in the text: the mapping has seven gates and one flop, not eight and one, and
       the spare plan's register bit is five gates, not six.
     - low
     - Both corrected.
     - Floorplan page.
   * - E6
     - The spare-choice text said that group 3 had already given away its AND3 when the
       read sum was chosen, while the stated rule chose gates served only by gates last.
     - low
     - The plan states the script's order (the table's) and explains each choice of
       group 9 by it.
     - ``8_4_spare_eco.txt`` of run 22, which lists the choices.
   * - E7
     - Release 1.1's interrupt fix, the spare plan's example, needs five AND3 and AND4
       gates, and with one AND3 a group it cannot fit in three groups.
     - low
     - The spare plan names AND3 and OR3 as the scarce masters and counts seven groups for
       that fix, or NAND2 and NOR2 pairs; release 2.1 needed a second group for the same
       reason.
     - Floorplan page; release 2.1's spare page (what is left).
   * - P1
     - A ``div_sync`` pulse that comes after the first of staggered reset releases is ignored,
       because the window closed about one edge after the first pin was seen released, and
       the block stays in reset until the next block reset that carries a pulse.
     - high
     - The pulse is taken from the edge at which all three resets are first seen low until
       one edge after none is seen low, after the first release only while every domain is
       still held for alignment. Every domain is held by the settle count until the pulse
       comes, so no running clock edge moves (interface page, Clocks). A first version
       without the last condition let a second pulse move a released domain's clock.
     - ``+test=divwindow`` and ``+test=divsecond`` (release 2.2's bench).
   * - P2
     - A cabinet stream that ends inside the E8 flag or translation size gets ERROR 6 and
       ``DONE`` but no output packet, because the parser went to its END command before
       sending START, so the core side never opened the packet.
     - high
     - A stream that ends in the E8 header still sends START, then END with code 6, so the
       packet is closed by a null ``tlast`` beat.
     - ``+test=e8short``.
   * - P3
     - ``REBUILD_CYCLES`` reads 0 after a reset of one domain alone, because the register
       copied the rebuild unit's count, which the reset clears, whenever the decode side was
       not held.
     - medium
     - The register copies only a finished rebuild's count, so it holds the last rebuild's
       figure until a later rebuild ends.
     - ``+test=rebuildkeep``.
   * - P4
     - ``DRAIN_WORDS`` loses the words discarded before a reset of one domain during a drain,
       because the count was cleared by the reset and again when the drain started anew.
     - medium
     - The drain count starts at the job's START and is cleared by nothing else, so a drain
       that a reset interrupts counts every word.
     - ``+test=drainkeep``.
   * - P5
     - ``rst_dec_n`` alone could split an AXI4-Lite handshake: the mask that it cleared
       asynchronously reached the slave's flops before an edge and the SoC's master after it,
       so a write was lost or a read answered twice.
     - high
     - The AXI4-Lite mask comes from a two-flop synchronizer of ``rst_dec_n`` on
       ``clk_dec_free``, so it changes only just after ``clk_dec`` edges. rst_dec_n resets
       nothing behind these ports. The stream ports keep their asynchronous masks, since
       their own reset also resets the unit behind them and the peer.
     - ``scripts/axil_reset_timing.sh``, a timed simulation of the synthesised generic
       netlist with the master sampling through 600 ps (``make axil-reset-timing``).
