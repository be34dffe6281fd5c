diff --git a/doc/interface.rst b/doc/interface.rst
index 66c177f..27d4acc 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -204,6 +204,9 @@ give its type. Reserved bits are ignored.
    * - 3
      - 3
      - configuration: set in bit 0 of the first beat, then two data beats
+   * - 4
+     - 1
+     - status clear (release 1.3): clears `stat_error`, bits 59:0 reserved
 
 Region descriptor
 ~~~~~~~~~~~~~~~~~
@@ -289,6 +292,36 @@ Configuration
 A set takes all its fields when the packet's third beat is accepted. After reset both sets are
 zero.
 
+Status clear
+~~~~~~~~~~~~
+
+Release 1.3 adds the status clear, so that you can clear `stat_error` without a reset and keep
+the regions that are queued. The packet is one beat with `rgn_last` = 1. `rgn_ready` behaves for
+it as for the first beat of an unknown type, and no queue, set, slot or region is changed by it.
+
+A clear taken at the pins in cycle u acts when the front end's decoder takes it. If no earlier
+beat is still in the front end, `stat_error` reads 0 from cycle u + 2. Behind earlier beats the
+clear acts later:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 60 40
+
+   * - clear taken in cycle u
+     - `stat_error` is 0 from cycle
+   * - no earlier beat in the front end (for example after `stat_idle` has read 1, with
+       nothing sent since)
+     - u + 2
+   * - right behind the last beat of a configuration packet
+     - u + 4
+   * - behind a beat that waits with `rgn_ready` low (queue full, set or slot in use)
+     - two cycles after the decoder takes the waiting beat, and at the latest in the cycle in
+       which the second beat after the clear is taken at the pins
+
+An error found in the cycle in which the clear acts leaves the flag set, and so does every error
+found later. A type 4 packet whose first beat has `rgn_last` = 0 has the wrong length and clears
+nothing.
+
 Pooled stream
 -------------
 
@@ -342,6 +375,11 @@ Where requests meet
      - The packet is discarded up to its `rgn_last` beat and `stat_error` is set.
    * - unknown packet type
      - The packet is discarded up to its `rgn_last` beat and `stat_error` is set.
+   * - status clear whose first beat has `rgn_last` = 0
+     - The packet is discarded up to its `rgn_last` beat and `stat_error` is set. Nothing is
+       cleared.
+   * - packet or AXI error in the cycle in which a clear acts
+     - The error wins and `stat_error` stays 1.
    * - packet of the wrong length
      - A packet whose `rgn_last` comes early ends there. A packet whose expected last beat has
        `rgn_last` = 0 is discarded up to the next `rgn_last`. Both set `stat_error`. Offset beats
@@ -364,5 +402,37 @@ Status
 ------
 
 `stat_idle` is 1 when no region is queued or in flight, no burst is outstanding and no packet is
-partly received, one cycle after that holds. `stat_error` is set by any error above and is
-cleared only by reset.
+partly received, one cycle after that holds. `stat_error` is set by any error above. It is
+cleared by reset and, from release 1.3, by a status clear.
+
+AXI errors around a clear
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+An R beat with SLVERR or DECERR that is taken at the pins in cycle t sets `stat_error` from
+cycle t + 3 + W. W is the number of cycles that the beat waits in the R pin slice while the beats
+ahead of it are held by the bank arbiter. Every beat of the first burst after idle or reset has
+W = 0. In other traffic W depends on the samples that the engine issues. It cannot be seen at
+the ports and can reach a few hundred cycles (275 in the runs of the release 1.3 testbench).
+
+For a clear taken in cycle u with no earlier beat in the front end, the outcome is:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - error beat taken in cycle t
+     - `stat_error`
+   * - t <= u - 2 - W
+     - cleared, 0 from u + 2
+   * - t = u - 1 - W
+     - stays 1, because the error and the clear meet in cycle u + 1
+   * - t >= u - W
+     - 0 from u + 2, and 1 again from t + 3 + W
+
+For the first burst after idle this is exact: a beat taken up to u - 2 is cleared, one taken in
+u - 1 keeps the flag set, and one taken from u on sets it again at t + 3. In other traffic two
+bounds hold at the ports. An error beat taken from cycle u - 1 on always leaves the flag set. An
+error beat taken before a cycle in which `stat_idle` reads 1 has already set the flag by that
+cycle, so a clear taken while `stat_idle` is 1 clears it. Between these bounds the order is not
+defined, and a driver that must know whether its clear removed an error should send the clear
+while `stat_idle` is 1.
diff --git a/doc/specification.rst b/doc/specification.rst
index 8deb22f..00308bf 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -324,6 +324,30 @@ region's last beat has left (`pool_last` transferred). A configuration packet fo
 an offset packet for a slot in use, waits with `rgn_ready` low until it is free. A packet
 therefore never changes a region that is already queued.
 
+Status flag
+-----------
+
+`stat_error` is one register in the front end. Each cycle it keeps its value unless the decoder
+takes a status clear (type 4, release 1.3), and it is set by the decoder's packet error and by
+the fill engine's error pulse. An error in the cycle of a clear therefore wins.
+
+A beat taken at the pins in cycle u is in the output register of the pin slice in cycle u + 1. If
+the slice held no earlier beat and the decoder waits for a header, the decoder takes it in that
+cycle, which is also the cycle in which the error of an unknown type is raised, so a clear gives
+`stat_error` = 0 from u + 2. A beat that waits in the slice delays the clear by as long as it
+waits. The last beat of a configuration packet stays in the slice for two more cycles while the
+strides are checked and the set is written, which puts a clear right behind it at u + 4.
+
+The error of an R beat passes three registers: the R pin slice, the error pulse register, which
+is set in the cycle in which the beat enters the fill engine's beat register, and `stat_error`.
+A beat taken in cycle t that finds the beat register free or granted reaches the flag at t + 3.
+The beat register is only held by the bank arbiter, while the issued sample uses one of the two
+banks of the beat. A beat therefore waits behind at most two beats (the one in the beat register
+and the one in the slice's output), and each of them waits as long as samples of its half issue
+back to back, which can last several passes of 196 cycles. During the first burst after idle or
+reset no sample with an enabled tap can issue, because none of the region's rows has landed, so
+those beats never wait. The outcomes at the ports are given in :doc:`interface`.
+
 Clocks, reset and modes
 -----------------------
 
@@ -343,8 +367,9 @@ The minimum reset length is 5 cycles of `clk` with `rst_n` low. It covers the th
 stages of the tree, the enable register of the gate, and one gated edge. During reset and until
 the unit behind a port is out of reset, `rgn_ready`, `pool_valid`, `m_axi_arvalid` and
 `m_axi_rready` are low. A reset clears every queue, slot, credit, count and the error flag, and
-the configuration sets return to zero. Offsets and tile data are not cleared. The fabric port
-that serves the engine resets with `m_axi_aresetn` and drops the responses of bursts issued
+the configuration sets return to zero. From release 1.3 the error flag can also be cleared by a
+status clear without a reset (`Status flag`_). Offsets and tile data are not cleared. The fabric
+port that serves the engine resets with `m_axi_aresetn` and drops the responses of bursts issued
 before it (:doc:`integration`).
 
 The modes are:
