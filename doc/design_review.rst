Bosunchair-ACR design review
============================

Before design work, the plan was reviewed with nothing but the requirements and
the specification's limits beside it. The review worked concrete cases through
the whole design for three kinds of failure (ordinary operation, then limits,
errors and mode changes, then budgets). Every fault it reported comes with a
failing case. The plan was then reviewed a second time. Each row gives the
failing case, its severity, the fix now in the specification (or the reason for
none) and the bench run or flow step that covers it. Bench runs are named by
their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With class and enable in the tracking word, 24 bits were left for the
       extended sequence. An E1 channel wraps after 35 minutes, media time
       jumps by 1.73 s and every later window is rejected.
     - serious
     - The tracking word is the whole 32-bit extended sequence. Class and
       enable live in the channel table.
     - ``track`` (tracking words preset by indirect write cross 2^24 and 2^32)
   * - 2
     - The sums took a window before its outlier test, so a rejected load
       episode still biased the next four windows.
     - serious
     - The estimator adds a window's share to the sums only when the window
       passes.
     - ``outlier``
   * - 3
     - A bypass entry never expired. A sparse channel matched its own stale
       entry in a later window of the same parity and stopped taking records.
     - serious
     - An entry is valid for the 4 cycles after its write.
     - ``bypass``
   * - 4
     - An indirect write on port 0 could meet the intake's port-1 read of the
       same word.
     - minor
     - Every macro is used through port 0 alone, with phases per macro.
     - ``indirect``
   * - 5
     - An AHB transfer in the first cycle after ``hresetn`` was lost and
       answered OKAY.
     - serious
     - ``hresetn`` resets the hclk domain directly; only the copy to the core
       is synchronised.
     - ``ahb_reset``
   * - 6
     - An indirect access held the AHB bus for as long as ``upd_ready`` stayed
       low.
     - serious
     - Indirect accesses are posted. No AHB transfer waits on the sweep.
     - ``backpressure`` (wait-state bound on every transfer)
   * - 7
     - An indirect write to the estimator's read-ahead channel was lost at the
       write-back.
     - serious
     - The engine waits on every channel held between a read and its
       write-back.
     - ``indirect``
   * - 8
     - An ``hresetn`` pulse paired an old acknowledge with the next request.
     - serious
     - Once the core has seen the link low it starts no access and raises no
       acknowledge, and the hclk side raises a request only while its
       synchronised acknowledge is low.
     - ``ahb_reset``
   * - 9
     - Mirrored macros could not face the used ports or both clock pins to the
       hub.
     - serious
     - Port 0 only, port 1 tied off, macros unrotated with the port-0 corner
       toward the hub, 60 um channels.
     - floorplan check in CI; trial clock tree report
   * - 10
     - The cell ceiling admits a netlist of 114,000 cells.
     - not adopted
     - 38,000 was an estimate of the placed count, not a bound. The ceiling
       guards against a netlist that synthesis settings alone inflate. The
       planned size now rests on the synthesized and placed counts
       (*Bosunchair-ACR specification*, section *Size*), and the placed count
       is reported against it.
     - placed cell count in the README
   * - 11
     - Insertion delay and skew are not goals in the limits.
     - not adopted
     - The sign-off command counts registers only; the project's own script
       measures every ``core_clk`` sink, SRAM clock pins included.
     - clock insertion and skew script
   * - 12
     - The state macros sat farthest from the estimator.
     - minor
     - State moved to ring 2. The sums and state words pass a second read
       register in the accumulator. The writes leave the estimator from
       registers and take no further stage.
     - placed timing of the estimator loop; ``workload`` figure
       ``sweep_cycles``
   * - 13
     - The drop is judged with the macro figure added to the SRAM's own
       Liberty power.
     - minor, kept
     - Stricter than the requirement by the Liberty figure; stated in the
       specification.
     - sign-off ``ir`` check
   * - 14
     - A lasting delay step (a 2 ms reroute) makes every later window fail the
       outlier test, so the prediction never moves and the channel is lost.
       A first window far from a zero phase fails the same way.
     - serious
     - A channel seeds its phase from its first window after reset or enable,
       and reseeds after ``REACQUIRE`` consecutive rejections.
     - ``outlier``
   * - 15
     - Old sums were decayed but kept the previous window's time origin, so
       windows with different origins combined into a slope of the wrong sign.
     - serious
     - The estimator moves the fitted line and the sums to the new window's
       origin by the previous window's actual length before adding the share.
     - ``track``; ``backpressure`` (held window)
   * - 16
     - An ``hresetn`` edge while the core captures a request cleared the
       bridge's address and data registers, so a wrong word could be written to
       a wrong register.
     - serious
     - The bridge's holding registers have no reset and load only when the
       request or acknowledge is raised.
     - ``bridge_reset``
   * - 17
     - Clearing the bypass at the parity flip lost a candidate of the closing
       window when a same-channel pair straddled the flip.
     - serious
     - Bypass entries are not cleared at the flip; the parity match and the
       4-cycle expiry suffice.
     - ``bypass``
   * - 18
     - The indirect engine waited only on the sweep's channels, so a tracking
       or candidate write could be lost to a record in flight.
     - serious
     - Tracking accesses only in phase-0 cycles, outside every record's
       read-modify-write; candidate slots are read-only to the engine.
     - ``indirect``
