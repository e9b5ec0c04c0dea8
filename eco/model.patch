diff -ruN a/model/channel.py b/model/channel.py
--- a/model/channel.py
+++ b/model/channel.py
@@ -31,6 +31,7 @@
     writes: list = field(default_factory=list)
     ratios: list = field(default_factory=list)
     errors: list = field(default_factory=list)
+    clears: list = field(default_factory=list)
     hazards: list = field(default_factory=list)
 
 
@@ -39,6 +40,7 @@
     expect: list                        # per cycle: (valid, data_i, data_q)
     epochs: list
     errors: list
+    status: list = field(default_factory=list)   # per cycle: st_error at its pin
 
     @property
     def st_error_from(self):
@@ -49,8 +51,16 @@
 
     @property
     def st_error(self):
-        first = self.st_error_from
-        return 1 if first is not None and first < len(self.expect) else 0
+        """st_error in the last cycle."""
+        return self.status[-1] if self.status else 0
+
+    def st_error_changes(self):
+        """(cycle, value) from which st_error holds value, starting with (0, 0)."""
+        changes = [(0, 0)]
+        for cycle, value in enumerate(self.status):
+            if value != changes[-1][1]:
+                changes.append((cycle, value))
+        return changes
 
     def word(self, cycle):
         valid, di, dq = self.expect[cycle]
@@ -88,6 +98,9 @@
             epoch.errors.append((cycle + T.DECODER_ERROR, error))
         if isinstance(action, Write):
             epoch.writes.append((cycle + T.LANE_ISSUE, action))
+        elif action and action[0] == "clear":
+            if action[1]:
+                epoch.clears.append(cycle + T.CLEAR_CYCLE)
         elif action:
             resampler.ratio.set(cycle + T.RATIO_REGISTER, action[1])
             epoch.ratios.append((cycle, action[1]))
@@ -128,13 +141,32 @@
     return (1, sat(rnd(total_i, 2), 14), sat(rnd(total_q, 2), 14))
 
 
+def status(epoch, levels):
+    """st_error of every cycle of the epoch, 0 in reset.
+
+    An error set in cycle F holds st_error from F until a clear cycle K > F.
+    Where F = K the error wins, as at the status output register.
+    """
+    sets = {cycle for cycle, _ in epoch.errors}
+    clears = set(epoch.clears)
+    level = 0
+    for cycle in range(epoch.release, epoch.end):
+        if cycle in sets:
+            level = 1
+        elif cycle in clears:
+            level = 0
+        levels[cycle] = level
+
+
 def simulate(stimulus):
     epochs = epochs_of(stimulus)
     expect = [(0, 0, 0)] * len(stimulus)
+    levels = [0] * len(stimulus)
     for epoch in epochs:
         front(stimulus, epoch)
         back(epoch)
         for cycle in range(epoch.release, epoch.end):
             expect[cycle] = output(stimulus, epoch, cycle)
+        status(epoch, levels)
     errors = [e for epoch in epochs for e in epoch.errors]
-    return Result(expect, epochs, errors)
+    return Result(expect, epochs, errors, levels)
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -17,7 +17,7 @@
 from . import timing as T
 from .channel import Word, simulate
 from .signals import fading, interpolator, noise, silence, tone
-from .stimulus import CONTRACT, DENSE, SILENT, Builder
+from .stimulus import CONTRACT, DENSE, HELD, SILENT, Builder
 from .vectors import write_case
 
 COEFFICIENTS = interpolator()
@@ -115,13 +115,27 @@
     return latencies
 
 
-def finish(name, builder, result, meta=(), comments=(), markers=(), error=0, root=None):
+STATUS_RULE = "st_error_change CYCLE VALUE: st_error at its pin is VALUE from CYCLE to the next change"
+
+
+def sticky(result):
+    """True when st_error is 0 up to st_error_from and 1 from there, as the older cases give it."""
+    first = result.st_error_from
+    return all(value == (first is not None and cycle >= first) for cycle, value in enumerate(result.status))
+
+
+def finish(name, builder, result, meta=(), comments=(), markers=(), error=0, root=None, every_cycle=False):
     if result.epochs[-1].hazards:
         raise AssertionError(f"{name}: trajectory writes in the order-free window {result.epochs[-1].hazards[:3]}")
     if result.st_error != error:
         raise AssertionError(f"{name}: st_error {result.st_error}, expected {error}: {result.errors[:5]}")
     meta = list(meta)
-    if result.st_error:
+
+    # A case whose st_error falls, or rises before its last reset, gives it for every cycle.
+    every_cycle = every_cycle or not sticky(result)
+    if every_cycle:
+        comments = list(comments) + [STATUS_RULE]
+    elif result.st_error:
         meta.append(("st_error_from", result.st_error_from))
         comments = list(comments) + ["st_error_from: first cycle in which st_error is high at its pin"]
     if markers:
@@ -132,7 +146,7 @@
                 raise AssertionError(f"{name}: marker at {cycle} has latency {latency} at delay {delay}")
             meta.append(("marker", f"{cycle} {delay}"))
     folder = Path(root) / name
-    write_case(folder, builder.words, result, meta, comments)
+    write_case(folder, builder.words, result, meta, comments, every_cycle)
     return len(builder.words), result.st_error
 
 
@@ -1236,6 +1250,587 @@
     return coef_error(root, 2)
 
 
+# ---- status clear ---------------------------------------------------------
+# Release 1.3. A CLEAR whose last byte is at the pins in t clears st_error
+# from K = t + 6, and an error set in K wins. Every case below gives st_error
+# for every cycle, and each checks the cycles that it aims at against these
+# rules before it is written.
+
+UNKNOWN = [(1, 0x90)]
+CLEAR_RULE = ("CLEAR with bit 0 set, last byte at the pins in t: st_error 0 from t + 6 unless an error",
+              "is set in t + 6 or later; decoder errors set st_error 6 cycles after their byte")
+
+
+def sent(builder, count):
+    """Pin cycles of the last count bytes, oldest first."""
+    first = builder.release + T.LINK_IGNORED
+    return [c for c in range(first, builder.cycle) if builder.words[c].valid][-count:]
+
+
+def send_bytes(builder, *packets):
+    """Sends the packets back to back and returns the pin cycle of each byte."""
+    builder.send(*packets)
+    builder.drain()
+    return sent(builder, sum(len(packet) for packet in packets))
+
+
+def require(name, result, levels):
+    for cycle, level in levels:
+        if result.status[cycle] != level:
+            raise AssertionError(f"{name}: st_error is {result.status[cycle]} in cycle {cycle}, not {level}")
+
+
+def finish_clear(name, builder, levels, comments, meta=(), error=0, root=None):
+    result = simulate(builder.words)
+    require(name, result, levels)
+    comments = list(comments) + list(CLEAR_RULE)
+    return finish(name, builder, result, list(meta), comments, error=error, root=root, every_cycle=True)
+
+
+def started(seed):
+    builder = Builder(seed=seed)
+    builder.reset(RESET_CYCLES)
+    builder.source = noise(seed * 10 + 1)
+    return builder
+
+
+@case(2, builds=("north",))
+def clear_traffic(root):
+    builder = started(70)
+    builder.late = 0.3
+    builder.junk = True
+    builder.send(P.ratio(0x3000_0000))
+    settings = {0: (4, 0x5000, 0x0100), 3: (21, 0x4000, 0x00C0), 5: (9, 0x4800, 0x0080), 6: (60, 0x3000, 0x0040)}
+    dual_setup(builder, settings, 710, range(12))
+    settle(builder, enable_together(builder, list(settings)))
+    builder.run(100)
+    levels = []
+
+    # Coefficient writes through the idle path of each partition set st_error,
+    # and CLEARs addressed to running paths clear it between other packets.
+    for idle, running, change in [(1, 0, P.gain(0, 0x5800)), (2, 3, P.delay(3, 25)),
+                                  (7, 6, P.ratio(0x3333_3333)), (4, 5, P.step(5, 0x0800))]:
+        last = send_bytes(builder, P.coef(idle, 17, 0x2000), change)[3]
+        builder.run(30)
+        t = send_bytes(builder, P.clear(1, running), P.gain(running, 0x4400))[1]
+        levels += [(last + 7, 1), (t + 5, 1), (t + 6, 0)]
+        builder.run(120)
+
+        # nothing pending: a CLEAR with every bit set changes nothing
+        t = send_bytes(builder, P.clear(0xFF, running))[-1]
+        levels += [(t + 5, 0), (t + 6, 0), (t + 7, 0)]
+        builder.run(100)
+
+    # the last error stays, with the ratio back at 1.0
+    last = send_bytes(builder, P.ratio(0x4000_0000), P.coef(1, 3, 0x0100))[-1]
+    builder.run(400)
+    levels.append((last + 7, 1))
+    comments = ["paths 0, 3, 5 and 6 run with words up to one cycle late and junk on idle words;",
+                "coefficient writes through an idle path of each partition set st_error, and CLEARs",
+                "addressed to running paths clear it among gain, delay, step and ratio packets;",
+                "a CLEAR with nothing pending changes nothing, and the macro words show no lane write"]
+    return finish_clear("clear_traffic", builder, levels, comments, error=1, root=root)
+
+
+@case(2, builds=("north",))
+def clear_bit0(root):
+    builder = started(71)
+    builder.run(40)
+    levels = []
+    x = send_bytes(builder, UNKNOWN)[0]
+    levels.append((x + 6, 1))
+    builder.run(20)
+
+    # bit 0 clear, with and without the other bits, and with path 15
+    for packet in (P.clear(0x00), P.clear(0xFE), P.clear(0x00, 15), P.clear(0x80, 9)):
+        t = send_bytes(builder, packet)[-1]
+        builder.run(12)
+        levels += [(t + 6, 1), (t + 7, 1)]
+
+    # bit 0 set with other bits, and with path 15
+    for packet in (P.clear(0x01), P.clear(0x03, 15), P.clear(0xFF, 12)):
+        t = send_bytes(builder, packet)[-1]
+        builder.run(12)
+        levels += [(t + 5, 1), (t + 6, 0)]
+        x = send_bytes(builder, UNKNOWN)[0]
+        builder.run(12)
+        levels.append((x + 6, 1))
+
+    # a CLEAR without bit 0 between an error and a CLEAR with it
+    t1 = send_bytes(builder, P.clear(0x00), P.clear(0x01))[-1]
+    levels += [(t1 + 5, 1), (t1 + 6, 0)]
+    builder.run(60)
+    comments = ["an unknown header sets st_error; CLEARs with bit 0 clear (0x00, 0xFE, 0x80, path 15 or 9)",
+                "leave it set; CLEARs with bit 0 set (0x01, 0x03, 0xFF, paths 0, 15 and 12) clear it"]
+    return finish_clear("clear_bit0", builder, levels, comments, root=root)
+
+
+@case(2, builds=("north",))
+def clear_abort(root):
+    builder = started(72)
+    builder.send(P.ratio(0x3000_0000))
+    builder.drain()
+    builder.run(60)
+    x = send_bytes(builder, UNKNOWN)[0]
+    builder.run(20)
+    levels = [(x + 6, 1)]
+
+    # A CLEAR header broken by a DELAY header, an unknown header and a
+    # GAIN header is dropped, so st_error stays set. Each payload byte after
+    # the breaking header has bit 0 set.
+    for packet in (P.delay(0, 21), UNKNOWN + [(0, 0x01)], P.gain(2, 0x1235)):
+        cycles = send_bytes(builder, P.clear()[:1], packet)
+        builder.run(24)
+        levels += [(cycles[1] + 6, 1), (cycles[-1] + 6, 1), (cycles[-1] + 7, 1)]
+
+    # with st_error clear, the abort by a DELAY header sets it
+    t = send_bytes(builder, P.clear())[-1]
+    builder.run(20)
+    levels += [(t + 6, 0)]
+    cycles = send_bytes(builder, P.clear()[:1], P.delay(1, 30))
+    levels += [(cycles[1] + 5, 0), (cycles[1] + 6, 1)]
+    builder.run(20)
+
+    # a CLEAR broken by a second CLEAR: the second clears the abort that its
+    # own header reveals when its last byte follows on the next word
+    t = send_bytes(builder, P.clear())[-1]
+    builder.run(20)
+    levels.append((t + 6, 0))
+    gaps = set()
+    for _ in range(4):
+        cycles = send_bytes(builder, P.clear()[:1], P.clear())
+        header, last = cycles[1], cycles[2]
+        gaps.add(last - header)
+        levels += [(header + 5, 0), (header + 6, 1), (last + 5, 1), (last + 6, 0)]
+        builder.run(31)
+    if gaps != {1, 2}:
+        raise AssertionError(f"clear_abort: header to payload gaps {gaps}")
+    builder.run(60)
+    comments = ["ratio 0.75, so a word comes every cycle or every other cycle; CLEAR headers broken by the",
+                "headers of DELAY, GAIN, an unknown type and a second CLEAR are dropped with an abort",
+                "error, and the second CLEAR clears the abort of its own header one or two cycles later"]
+    return finish_clear("clear_abort", builder, levels, comments, [("ratio", "0x30000000")], root=root)
+
+
+@case(2, builds=("north",))
+def clear_reset(root):
+    builder = started(73)
+    builder.run(30)
+    levels = []
+
+    # header before reset and payload in the release cycle
+    x = send_bytes(builder, UNKNOWN)[0]
+    builder.run(12)
+    levels.append((x + 6, 1))
+    header = send_bytes(builder, P.clear()[:1])[0]
+    builder.reset(2)
+    release = builder.cycle
+    levels += [(header, 1), (header + 1, 0), (header + 2, 0)]
+    builder.raw(Word(valid=1, sop=0, cfg=0x01))
+    builder.queue.append((0, 0x01))
+    builder.run(5)
+    x = send_bytes(builder, UNKNOWN)[0]
+    builder.run(20)
+    levels += [(c, 0) for c in range(release, x + 6)] + [(x + 6, 1), (x + 7, 1)]
+
+    # complete CLEAR whose pulse is cut by reset, in each cycle up to its clear cycle
+    for delay in range(1, 7):
+        t = send_bytes(builder, P.clear())[-1]
+        builder.run(delay - 1)
+        builder.reset(2)
+        levels += [(t + delay - 1, 1)] + [(c, 0) for c in range(t + delay, builder.cycle + 4)]
+        x = send_bytes(builder, UNKNOWN)[0]
+        builder.run(14)
+        levels += [(x + 5, 0), (x + 6, 1), (x + 14, 1)]
+    builder.run(20)
+    comments = ["each reset is two cycles long; a CLEAR header ahead of a reset is lost, and its payload",
+                "in the release cycle and the first accepted word is idle; a complete CLEAR whose pulse",
+                "is cut by a reset 1 to 6 cycles after its last byte is lost, and after each reset",
+                "st_error stays 0 until an unknown header sets it"]
+    return finish_clear("clear_reset", builder, levels, comments, error=1, root=root)
+
+
+@case(2, builds=("north",))
+def clear_first(root):
+    builder = Builder(seed=74)
+    builder.reset(RESET_CYCLES)
+    builder.source = noise(741)
+    levels = []
+
+    # CLEAR in the first accepted word, then an error and a CLEAR
+    cycles = send_bytes(builder, P.clear(1, 5), UNKNOWN, P.clear())
+    release = builder.release
+    if cycles[0] != release + T.LINK_IGNORED:
+        raise AssertionError("clear_first: the CLEAR header is not the first accepted word")
+    levels += [(c, 0) for c in range(release, cycles[2] + 6)]
+    levels += [(cycles[2] + 6, 1), (cycles[2] + 7, 1), (cycles[4] + 6, 0)]
+    builder.run(60)
+
+    # CLEAR header in each dropped word, its payload in the next
+    for offset in range(T.LINK_IGNORED):
+        x = send_bytes(builder, UNKNOWN)[0]
+        builder.run(10)
+        levels.append((x + 6, 1))
+        builder.reset(2)
+        release = builder.cycle
+        for cycle in range(T.LINK_IGNORED):
+            if cycle == offset:
+                builder.raw(Word(valid=1, sop=1, cfg=(P.CLEAR << 4) | offset, i=100, q=-100))
+            elif cycle > offset:
+                builder.raw(Word(valid=1, sop=0, cfg=0x01, i=200, q=-200))
+            else:
+                builder.raw(Word())
+        builder.queue.append((0, 0x01))
+        x = send_bytes(builder, UNKNOWN)[0]
+        t = send_bytes(builder, P.clear())[-1]
+        builder.run(20)
+        levels += [(c, 0) for c in range(release, x + 6)] + [(x + 6, 1), (t + 5, 1), (t + 6, 0)]
+    comments = ["a CLEAR whose header is the first accepted word R0 + 4 is decoded without an error;",
+                "after each later two-cycle reset a CLEAR header in one of the dropped words R0 to R0 + 3",
+                "is dropped, and its payload byte in the following words and in R0 + 4 is idle"]
+    return finish_clear("clear_first", builder, levels, comments, root=root)
+
+
+@case(2, builds=("north",))
+def clear_decoder(root):
+    builder = started(75)
+    builder.run(30)
+    levels = []
+
+    # header error one cycle before the CLEAR header: st_error 1 in t + 4 and t + 5
+    cycles = send_bytes(builder, UNKNOWN, P.clear())
+    t = cycles[-1]
+    levels += [(t + 3, 0), (t + 4, 1), (t + 5, 1), (t + 6, 0)]
+    builder.run(20)
+
+    # the CLEAR header aborts a GAIN packet, one cycle before its last byte
+    t = send_bytes(builder, P.gain(0, 0x1111)[:2], P.clear())[-1]
+    levels += [(t + 4, 0), (t + 5, 1), (t + 6, 0)]
+    builder.run(20)
+
+    # packets that end two cycles before the CLEAR's last byte
+    for packet in (P.delay(1, 255), P.step(2, 0x4001), P.ratio(0x1FFF_FFFF), P.gain(8, 0x1000)):
+        t = send_bytes(builder, packet, P.clear())[-1]
+        levels += [(t + 5, 1), (t + 6, 0)]
+        builder.run(20)
+
+    # one cycle after its last byte, with st_error set before
+    for packet in (UNKNOWN, P.gain(15, 0x1000), [(1, 0x00), (0, 0x55)]):
+        x = send_bytes(builder, UNKNOWN)[0]
+        builder.run(12)
+        t = send_bytes(builder, P.clear(), packet)[1]
+        levels += [(x + 6, 1), (t + 5, 1), (t + 6, 0), (t + 7, 1)]
+        builder.run(20)
+        t = send_bytes(builder, P.clear())[-1]
+        levels.append((t + 6, 0))
+        builder.run(20)
+
+    # two cycles after: an illegal DELAY whose last byte follows the CLEAR
+    x = send_bytes(builder, UNKNOWN)[0]
+    builder.run(12)
+    cycles = send_bytes(builder, P.clear(), P.delay(0, 255))
+    t = cycles[1]
+    levels += [(t + 6, 0), (t + 7, 0), (t + 8, 1)]
+    builder.run(40)
+    comments = ["decoder errors revealed one and two cycles before a CLEAR's last byte are cleared,",
+                "including the abort that its own header reveals; those revealed one and two cycles",
+                "after it are kept, so st_error reads 0 in t + 6 and rises again"]
+    return finish_clear("clear_decoder", builder, levels, comments, error=1, root=root)
+
+
+@case(2, builds=("north",))
+def clear_coef(root):
+    builder = started(76)
+    running = {0: (5, 0x5000, 0x0100), 3: (12, 0x4000, 0x00C0), 4: (7, 0x3800, 0x0080), 7: (30, 0x3000, 0x0040)}
+    dual_setup(builder, running, 760, range(12))
+    settle(builder, enable_together(builder, list(running)))
+    builder.run(40)
+    levels = []
+    for partition, (idle, busy) in enumerate([(1, 0), (2, 3), (5, 4), (6, 7)]):
+        # in flight: the COEF ends at t - 2, so st_error is 1 in t + 5 alone
+        cycles = send_bytes(builder, P.coef(idle, 20 + partition, 0x1000), P.clear(1, busy))
+        t = cycles[-1]
+        levels += [(t + 4, 0), (t + 5, 1), (t + 6, 0), (t + 7, 0)]
+        builder.run(30)
+
+        # through the running path itself, with a cycle between the packets
+        cycles = send_bytes(builder, P.coef(busy, 30 + partition, 0x1000), [(0, 0x00)], P.clear())
+        t = cycles[-1]
+        levels += [(t + 3, 0), (t + 4, 1), (t + 5, 1), (t + 6, 0)]
+        builder.run(30)
+
+        # after it: kept, F = t + 11
+        cycles = send_bytes(builder, P.clear(), P.coef(idle, 40 + partition, 0x1000))
+        t = cycles[1]
+        levels += [(t + 10, 0), (t + 11, 1)]
+        builder.run(30)
+        t = send_bytes(builder, P.clear())[-1]
+        levels += [(t + 5, 1), (t + 6, 0)]
+        builder.run(30)
+    builder.run(100)
+    comments = ["paths 0, 3, 4 and 7 run, one in each partition; a coefficient write to each partition",
+                "ends two or three cycles before a CLEAR, so its error is cleared while it is in flight,",
+                "and one that ends after the CLEAR is kept"]
+    return finish_clear("clear_coef", builder, levels, comments, [("ratio", "0x40000000")], root=root)
+
+
+def underrun_stimulus(holds, headers):
+    """Ratio 0.5; the neighbor holds its words back for four cycles from each
+    cycle in holds and then catches up, and a CLEAR starts in each cycle of
+    headers, which are cycles of valid words."""
+    builder = started(77)
+    builder.send(P.ratio(0x2000_0000))
+    builder.drain()
+    events = {}
+    for start in holds:
+        events[start] = HELD
+        events[start + 4] = CONTRACT
+    while builder.cycle < max(holds) + 200:
+        if builder.cycle in headers:
+            builder.send(P.clear())
+        builder.mode = events.get(builder.cycle, builder.mode)
+        builder.step()
+    return builder
+
+
+def underrun_runs(builder, holds):
+    """Set cycles of the underruns that follow each hold, and the pin cycles of valid words."""
+    result = simulate(builder.words)
+    sets = sorted(cycle for cycle, reason in result.errors if reason == "underrun")
+    if {reason for _, reason in result.errors} - {"underrun"}:
+        raise AssertionError("clear_underrun: an error other than underrun")
+    runs = [[cycle for cycle in sets if start <= cycle < start + 40] for start in holds]
+    if sum(len(run) for run in runs) != len(sets) or not all(runs):
+        raise AssertionError("clear_underrun: an underrun outside the holds")
+    valid = [c for c, word in enumerate(builder.words) if word.valid and c >= builder.release + T.LINK_IGNORED]
+    return runs, valid
+
+
+@case(2, builds=("north",))
+def clear_underrun(root):
+    # The second hold moves until a CLEAR's clear cycle can meet its last underrun.
+    for second in range(400, 440):
+        holds = (200, second, 600)
+        runs, valid = underrun_runs(underrun_stimulus(holds, ()), holds)
+        if runs[1][-1] - 6 in valid:
+            break
+    else:
+        raise AssertionError("clear_underrun: no valid word six cycles before an underrun")
+
+    # cleared: K one cycle or more after the last underrun of the first hold
+    last = [min(c for c in valid if c >= runs[0][-1] - 5)]
+
+    # the error wins: K on the last underrun of the second hold
+    last.append(runs[1][-1] - 6)
+
+    # kept after 0: K ahead of the first underrun of the third hold
+    last.append(max(c for c in valid if c <= runs[2][0] - 8))
+    headers = {max(c for c in valid if c < t) for t in last}
+    builder = underrun_stimulus(holds, headers)
+    if underrun_runs(builder, holds)[0] != runs:
+        raise AssertionError("clear_underrun: the CLEARs move the underruns")
+    levels = [(runs[0][0] - 1, 0), (runs[0][0], 1), (last[0] + 5, 1), (last[0] + 6, 0),
+              (runs[1][0], 1), (last[1] + 5, 1), (last[1] + 6, 1), (last[1] + 7, 1),
+              (last[2] + 5, 1), (last[2] + 6, 0), (runs[2][0] - 1, 0), (runs[2][0], 1),
+              (len(builder.words) - 1, 1)]
+    comments = ["ratio 0.5; the neighbor breaks the contract three times, holding its words for four cycles",
+                "and catching up, so a few outputs underrun each time; a CLEAR after the first underruns",
+                "clears them, a CLEAR whose clear cycle is the set cycle of the second's last underrun",
+                "leaves st_error set, and one ahead of the third's underruns clears it until they set it"]
+    return finish_clear("clear_underrun", builder, levels, comments, [("ratio", "0x20000000")], error=1, root=root)
+
+
+def overrun_stimulus(lengths, headers):
+    """Ratio 0.5; in each episode the neighbor sends a word every cycle for its
+    length, then none for four cycles less, so that it ends near its contract
+    again. A CLEAR starts in each cycle of headers. Returns the builder and
+    the first cycle of each episode."""
+    builder = started(78)
+    builder.send(P.ratio(0x2000_0000))
+    builder.drain()
+    starts = []
+    for length in lengths:
+        builder.run(100)
+        starts.append(builder.cycle)
+        for mode, cycles in ((DENSE, length), (SILENT, length - 4)):
+            builder.mode = mode
+            for _ in range(cycles):
+                if builder.cycle in headers:
+                    builder.send(P.clear())
+                builder.step()
+        builder.mode = CONTRACT
+    builder.run(120)
+    return builder, starts
+
+
+def overruns(builder, alone=True):
+    """Pin cycles of the dropped words; alone, no other error may occur."""
+    result = simulate(builder.words)
+    if alone and {reason for _, reason in result.errors} - {"overrun"}:
+        raise AssertionError("clear_overrun: an error other than overrun")
+    return [cycle - T.OVERRUN_ERROR for cycle, reason in result.errors if reason == "overrun"]
+
+
+@case(2, builds=("north",))
+def clear_overrun(root):
+    # Each episode ends with its first dropped word.
+    lengths = []
+    for _ in range(3):
+        builder, starts = overrun_stimulus(lengths + [60], ())
+        first = overruns(builder, alone=False)[len(lengths)]
+        lengths.append(first - starts[-1] + 1)
+    builder, _ = overrun_stimulus(lengths, ())
+    dropped = overruns(builder)
+    if len(dropped) != 3:
+        raise AssertionError(f"clear_overrun: dropped words {dropped}")
+
+    # CLEAR's last byte on the dropped word itself, one cycle ahead, two cycles ahead
+    last = [dropped[0], dropped[1] - 1, dropped[2] - 2]
+    builder, _ = overrun_stimulus(lengths, {t - 1 for t in last})
+    if overruns(builder) != dropped:
+        raise AssertionError("clear_overrun: the CLEARs move the overruns")
+    x = dropped
+    levels = [(x[0] + 4, 0), (x[0] + 5, 1), (x[0] + 6, 0),
+              (x[1] + 5, 1), (last[1] + 6, 1), (last[1] + 7, 1),
+              (last[2] + 5, 1), (last[2] + 6, 0), (x[2] + 5, 1), (len(builder.words) - 1, 1)]
+    comments = ["ratio 0.5; the neighbor sends a word every cycle until one word overruns the buffer,",
+                "three times; a CLEAR whose last byte rides on the dropped word still clears its error,",
+                "a CLEAR whose last byte is one cycle ahead of the dropped word meets its error in the",
+                "clear cycle and st_error stays set, and one two cycles ahead reads 0 for one cycle"]
+    return finish_clear("clear_overrun", builder, levels, comments, [("ratio", "0x20000000")], error=1, root=root)
+
+
+@case(2, builds=("north",))
+def clear_input_lost(root):
+    builder = started(79)
+    builder.send(P.ratio(0x2000_0000))
+    dual_setup(builder, {2: (3, 0x7000, 0x0100), 6: (9, 0x5000, 0x0080)}, 790, range(12))
+    settle(builder, enable_together(builder, (2, 6)))
+    builder.run(100)
+
+    # a CLEAR clears an error before the input is lost
+    levels = []
+    x = send_bytes(builder, UNKNOWN)[0]
+    builder.run(16)
+    t = send_bytes(builder, P.clear())[-1]
+    levels += [(x + 6, 1), (t + 5, 1), (t + 6, 0)]
+    builder.run(100)
+
+    # a gap of 80 cycles at ratio 0.5 loses the input
+    gap = builder.cycle
+    builder.mode = SILENT
+    builder.run(80)
+
+    # CLEARs on words every cycle and then at the contract
+    builder.mode = DENSE
+    for _ in range(4):
+        send_bytes(builder, P.clear(), P.clear(0xFF, 9))
+        builder.run(30)
+    builder.mode = CONTRACT
+    for spacing in (0, 1, 5, 40):
+        send_bytes(builder, P.clear())
+        builder.run(spacing)
+    builder.run(200)
+    result = simulate(builder.words)
+    if not result.epochs[-1].resampler.lost:
+        raise AssertionError("clear_input_lost: the input is not lost")
+    first = min(cycle for cycle, _ in result.errors if cycle > gap)
+    levels += [(c, 1) for c in range(first, len(builder.words))]
+    if len(result.epochs[-1].clears) != 1 + 8 + 4:
+        raise AssertionError("clear_input_lost: a CLEAR is not decoded")
+    comments = ["ratio 0.5 with paths 2 and 6 running; a CLEAR clears an unknown header's error, then",
+                "a gap of 80 cycles loses the input, every later output underruns, and st_error stays 1",
+                "in every cycle through the CLEARs that follow, on words every cycle and at the contract"]
+    return finish_clear("clear_input_lost", builder, levels, comments, [("ratio", "0x20000000")], error=1, root=root)
+
+
+@case(2, builds=("north",))
+def clear_back_to_back(root):
+    builder = started(80)
+    builder.junk = True
+    builder.run(30)
+    levels = []
+
+    def burst(*packets):
+        cycles = send_bytes(builder, *packets)
+        builder.run(30)
+        return cycles
+
+    # Each burst gives the index of every byte; CLEAR is two bytes.
+    c = burst(UNKNOWN, P.clear())
+    levels += [(c[0] + 6, 1), (c[2] + 6, 0)]
+    c = burst(P.clear(), [(1, 0x00)])
+    levels += [(c[1] + 6, 0), (c[2] + 6, 1)]
+    c = burst(P.delay(1, 255), P.clear(), P.clear())
+    levels += [(c[1] + 6, 1), (c[3] + 5, 1), (c[3] + 6, 0), (c[5] + 6, 0)]
+    c = burst(UNKNOWN, P.clear()[:1], P.clear()[:1], P.clear())
+    levels += [(c[0] + 6, 1), (c[2] + 6, 1), (c[3] + 6, 1), (c[4] + 6, 0)]
+    c = burst(P.step(0, 0x4001), P.clear(), P.ratio(0x1FFF_FFFF))
+    levels += [(c[2] + 6, 1), (c[4] + 5, 1), (c[4] + 6, 0), (c[9] + 5, 0), (c[9] + 6, 1)]
+    c = burst(P.gain(8, 0x1000), P.clear(1, 15), P.clear(0x00, 15))
+    levels += [(c[0] + 6, 1), (c[4] + 6, 0), (c[6] + 6, 0)]
+    c = burst(UNKNOWN, P.clear(0xFE), UNKNOWN, P.clear(0x01), [(1, 0xF3)], P.clear(0x81))
+    levels += [(c[0] + 6, 1), (c[2] + 6, 1), (c[3] + 6, 1), (c[5] + 5, 1), (c[5] + 6, 0),
+               (c[6] + 6, 1), (c[8] + 5, 1), (c[8] + 6, 0)]
+    c = burst(P.gain(0, 0x1111)[:2], P.clear(), P.delay(0, 255), P.clear(0x00))
+    levels += [(c[2] + 6, 1), (c[3] + 6, 0), (c[5] + 6, 1), (c[7] + 6, 1)]
+
+    # neither RATIO nor CLEAR checks its path field
+    c = burst(P.clear(), P.packet(P.RATIO, 15, P.little(0x4000_0000, 4)), P.clear(0x01, 8),
+              P.packet(P.RATIO, 8, P.little(0x4000_0000, 4)))
+    levels += [(c[1] + 6, 0)] + [(c[-1] + offset, 0) for offset in range(5, 9)]
+    x = send_bytes(builder, UNKNOWN)[0]
+    builder.run(20)
+    levels.append((x + 6, 1))
+    comments = ["CLEARs back to back with malformed packets, with junk on idle words: unknown types,",
+                "DELAY of 255, STEP above 0x4000, RATIO out of range, path out of range, CLEAR headers",
+                "aborted by CLEAR headers, CLEARs with bit 0 clear and a GAIN aborted by a CLEAR;",
+                "RATIO and CLEAR with paths 8 and 15 are taken without an error"]
+    return finish_clear("clear_back_to_back", builder, levels, comments, error=1, root=root)
+
+
+@case(2, builds=("north",))
+def clear_twice(root):
+    builder = started(81)
+    builder.run(30)
+    levels = []
+
+    # no error between: the second changes nothing
+    x = send_bytes(builder, UNKNOWN)[0]
+    builder.run(10)
+    c = send_bytes(builder, P.clear(), P.clear())
+    levels += [(x + 6, 1), (c[1] + 5, 1), (c[1] + 6, 0), (c[3] + 6, 0)]
+    builder.run(30)
+
+    # an error between the two clear cycles
+    x = send_bytes(builder, UNKNOWN)[0]
+    builder.run(10)
+    c = send_bytes(builder, P.clear(), UNKNOWN, P.clear())
+    levels += [(c[1] + 5, 1), (c[1] + 6, 0), (c[2] + 6, 1), (c[2] + 7, 1), (c[4] + 5, 1), (c[4] + 6, 0)]
+    builder.run(30)
+
+    # two CLEARs apart, each with an error before it
+    for gap in (3, 9, 40):
+        x = send_bytes(builder, UNKNOWN)[0]
+        builder.run(10)
+        t1 = send_bytes(builder, P.clear())[-1]
+        builder.run(gap)
+        y = send_bytes(builder, UNKNOWN)[0]
+        t2 = send_bytes(builder, P.clear())[-1]
+        levels += [(t1 + 5, 1), (t1 + 6, 0), (y + 5, 0), (y + 6, 1), (t2 + 5, 1), (t2 + 6, 0)]
+        builder.run(30)
+
+    # the second CLEAR's header is the error between the two clear cycles
+    x = send_bytes(builder, UNKNOWN)[0]
+    builder.run(10)
+    c = send_bytes(builder, P.clear(), P.clear()[:1], P.clear())
+    levels += [(c[1] + 6, 0), (c[3] + 5, 0), (c[3] + 6, 1), (c[4] + 5, 1), (c[4] + 6, 0)]
+    builder.run(40)
+    comments = ["two CLEARs back to back after one error clear it once; an error between two CLEARs",
+                "reads 1 from its set cycle to the second clear cycle, whatever the spacing"]
+    return finish_clear("clear_twice", builder, levels, comments, root=root)
+
+
 def main():
     parser = argparse.ArgumentParser(description="write the testbench cases")
     parser.add_argument("names", nargs="*")
diff -ruN a/model/packets.py b/model/packets.py
--- a/model/packets.py
+++ b/model/packets.py
@@ -4,9 +4,14 @@
 
 from . import timing as T
 
-TRAJ, DELAY, GAIN, ENABLE, STEP, COEF, RATIO = range(1, 8)
+TRAJ, DELAY, GAIN, ENABLE, STEP, COEF, RATIO, CLEAR = range(1, 9)
 
 PAYLOAD = {TRAJ: 5, DELAY: 1, GAIN: 2, ENABLE: 1, STEP: 2, COEF: 3, RATIO: 4}
+if T.STATUS_CLEAR:
+    PAYLOAD[CLEAR] = 1
+
+# neither checks its path field
+PATHLESS = (RATIO, CLEAR)
 
 # lane targets
 T_TRAJ, T_DELAY, T_GAIN, T_ENABLE, T_STEP, T_COEF = range(6)
@@ -56,6 +61,10 @@
     return packet(RATIO, 0, little(value, 4))
 
 
+def clear(value=1, path=0):
+    return packet(CLEAR, path, [value])
+
+
 # ---- decoder --------------------------------------------------------------
 
 class Write:
@@ -81,7 +90,7 @@
         self.skipping = False
 
     def byte(self, sop, value):
-        """Returns (action, error): action is a Write, ('ratio', r) or None."""
+        """Returns (action, error): action is a Write, ('ratio', r), ('clear', bit 0) or None."""
         error = None
         if sop:
             if self.kind is not None:
@@ -92,7 +101,7 @@
             if kind not in PAYLOAD:
                 self.skipping = True
                 return None, error or "unknown type"
-            if kind != RATIO and value & 0xF >= PATH_COUNT:
+            if kind not in PATHLESS and value & 0xF >= PATH_COUNT:
                 self.skipping = True
                 return None, error or "path out of range"
             self.kind = kind
@@ -111,6 +120,8 @@
     @staticmethod
     def finish(kind, path, payload):
         word = sum(b << (8 * i) for i, b in enumerate(payload))
+        if kind == CLEAR:
+            return ("clear", word & 1), None
         if kind == RATIO:
             if RATIO_MIN <= word <= RATIO_MAX:
                 return ("ratio", word), None
diff -ruN a/model/stimulus.py b/model/stimulus.py
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -13,6 +13,7 @@
 CONTRACT = "contract"       # one word per accumulator carry, optionally late
 DENSE = "dense"             # a word every cycle whatever the ratio
 SILENT = "silent"           # no words
+HELD = "held"               # no words, while the accumulator keeps running
 
 
 class Builder:
@@ -92,7 +93,7 @@
         send = False
         if self.mode == DENSE:
             send = True
-        elif self.mode == CONTRACT:
+        elif self.mode in (CONTRACT, HELD):
             if self.c0 is None:
                 send = True
             else:
@@ -103,7 +104,7 @@
                 self.fraction = total & FRACTION_MASK
                 if total >> FRACTION_BITS:
                     self.due.append(cycle)
-            if self.due and not send:
+            if self.due and not send and self.mode == CONTRACT:
                 overdue = cycle - self.due[0] >= T.LATENESS
                 if overdue or self.rng.random() >= self.late:
                     self.due.popleft()
@@ -130,6 +131,6 @@
         else:
             sop, byte = 0, self.rng.randrange(256) if self.junk else 0
         action, _ = self.decoder.byte(sop, byte)
-        if isinstance(action, tuple):
+        if isinstance(action, tuple) and action[0] == "ratio":
             self.ratio.set(cycle + T.RATIO_REGISTER, action[1])
         self.words.append(Word(1, self.ready, 1, sop, byte, sample[1], sample[0]))
diff -ruN a/model/timing.py b/model/timing.py
--- a/model/timing.py
+++ b/model/timing.py
@@ -122,6 +122,12 @@
 PARTITION_ERROR   = 1                             # COEF write in bc_in in b -> error register in b + 1
 STATUS_OUTPUT     = 1                             # u_pg0.sd_out_error in c -> st_error from c + 1
 
+# ---- status clear ---------------------------------------------------------
+# At release 1.3 the north build decodes CLEAR. Its clear pulse passes as many registers as a decoder error, so a CLEAR whose last byte is
+# at the pins in t clears st_error from K = t + 6, and an error set in K wins.
+STATUS_CLEAR      = ONE_HOP_LANES
+CLEAR_CYCLE       = DECODER_ERROR                 # last CLEAR byte at the pins in t -> st_error 0 from t + 6
+
 
 # ---- hops per partition ---------------------------------------------------
 
diff -ruN a/model/vectors.py b/model/vectors.py
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -14,7 +14,7 @@
     return f"{value:09x}"
 
 
-def write_case(folder, words, result, meta, comments=()):
+def write_case(folder, words, result, meta, comments=(), every_cycle=False):
     folder = Path(folder)
     folder.mkdir(parents=True, exist_ok=True)
     banner = f"// generated by {GENERATOR}, one line per cycle from cycle 0"
@@ -30,5 +30,8 @@
             handle.write(f"# {line}\n")
         handle.write(f"cycles {len(words)}\n")
         handle.write(f"st_error_final {result.st_error}\n")
+        if every_cycle:
+            for cycle, value in result.st_error_changes():
+                handle.write(f"st_error_change {cycle} {value}\n")
         for key, value in meta:
             handle.write(f"{key} {value}\n")
diff -ruN a/tests/model/test_clear.py b/tests/model/test_clear.py
--- a/tests/model/test_clear.py
+++ b/tests/model/test_clear.py
@@ -0,0 +1,291 @@
+# ---------------------------------------------------------------------------
+# test_clear.py   CLEAR packet and the st_error clear rule
+# ---------------------------------------------------------------------------
+
+import pytest
+
+from model import packets as P
+from model import timing as T
+from model.channel import Epoch, Word, simulate, status
+from model.make_cases import dual_setup, enable, send_bytes, settle, sticky
+from model.signals import noise
+from model.stimulus import CONTRACT, DENSE, SILENT, Builder
+
+pytestmark = pytest.mark.skipif(not T.STATUS_CLEAR, reason="CLEAR is decoded at release 1.3 alone")
+
+UNKNOWN = [(1, 0x90)]
+
+
+def started(seed=1):
+    builder = Builder(seed=seed)
+    builder.reset(4)
+    builder.source = noise(seed)
+    builder.run(20)
+    return builder
+
+
+def feed(*packets):
+    decoder = P.Decoder()
+    actions, errors = [], []
+    for packet in packets:
+        for sop, byte in packet:
+            action, error = decoder.byte(sop, byte)
+            if action:
+                actions.append(action)
+            if error:
+                errors.append(error)
+    return actions, errors
+
+
+def levels(builder):
+    return simulate(builder.words).status
+
+
+# ---- decoder ----------------------------------------------------------------
+
+def test_clear_is_one_payload_byte_with_bit_0():
+    actions, errors = feed(P.clear(0x01), P.clear(0xFF), P.clear(0x00), P.clear(0xFE))
+    assert actions == [("clear", 1), ("clear", 1), ("clear", 0), ("clear", 0)]
+    assert errors == []
+
+
+@pytest.mark.parametrize("path", [0, 7, 8, 15])
+def test_clear_ignores_the_path_field(path):
+    assert feed(P.clear(1, path)) == ([("clear", 1)], [])
+
+
+@pytest.mark.parametrize("kind", [0x0] + list(range(0x9, 0x10)))
+def test_unknown_types_are_0_and_9_to_15(kind):
+    actions, errors = feed([(1, kind << 4), (0, 0x01)], P.clear())
+    assert actions == [("clear", 1)] and errors == ["unknown type"]
+
+
+def test_clear_broken_by_sop_is_dropped():
+    actions, errors = feed(P.clear()[:1], P.delay(0, 21))
+    assert [(a.target, a.data) for a in actions] == [(P.T_DELAY, 21)]
+    assert errors == ["aborted"]
+
+
+def test_clear_writes_nothing():
+    builder = started()
+    builder.send(P.clear(1, 3), P.clear(0xFF, 12))
+    builder.run(30)
+    epoch = simulate(builder.words).epochs[0]
+    assert epoch.writes == [] and epoch.ratios == [] and epoch.errors == []
+    assert len(epoch.clears) == 2
+
+
+# ---- clear rule ---------------------------------------------------------------
+
+@pytest.mark.parametrize("sets, clears, expected", [
+    ([10], [], [1, 1, 1, 1]),
+    ([10], [11], [1, 0, 0, 0]),
+    ([10], [10], [1, 1, 1, 1]),
+    ([10, 12], [11], [1, 0, 1, 1]),
+    ([10], [11, 12], [1, 0, 0, 0]),
+    ([10, 11], [11, 13], [1, 1, 1, 0]),
+    ([11], [10], [0, 1, 1, 1]),
+])
+def test_error_wins_in_its_set_cycle(sets, clears, expected):
+    epoch = Epoch(release=5, end=14)
+    epoch.errors = [(cycle, "error") for cycle in sets]
+    epoch.clears = list(clears)
+    found = [9] * 14
+    status(epoch, found)
+    assert found[5:10] == [0] * 5
+    assert found[10:14] == expected
+
+
+def test_clear_cycle_is_six_after_the_last_byte():
+    builder = started()
+    x = send_bytes(builder, UNKNOWN)[0]
+    builder.run(10)
+    t = send_bytes(builder, P.clear())[-1]
+    builder.run(10)
+    found = levels(builder)
+    assert found[x + 5:x + 7] == [0, 1]
+    assert found[t + 5:t + 7] == [1, 0]
+    assert T.CLEAR_CYCLE == 6
+
+
+def test_bit_0_clear_has_no_clear_cycle():
+    builder = started()
+    send_bytes(builder, UNKNOWN)
+    builder.run(10)
+    t = send_bytes(builder, P.clear(0xFE), P.clear(0x00, 15))[-1]
+    builder.run(10)
+    assert levels(builder)[t:] == [1] * (len(builder.words) - t)
+
+
+def test_header_error_ahead_of_the_clear_is_cleared():
+    builder = started()
+    t = send_bytes(builder, UNKNOWN, P.clear())[-1]
+    builder.run(10)
+    assert levels(builder)[t + 3:t + 8] == [0, 1, 1, 0, 0]
+
+
+def test_abort_by_the_clear_header_is_cleared():
+    builder = started()
+    t = send_bytes(builder, P.gain(0, 0x1111)[:2], P.clear())[-1]
+    builder.run(10)
+    assert levels(builder)[t + 4:t + 8] == [0, 1, 0, 0]
+
+
+@pytest.mark.parametrize("packet", [UNKNOWN, P.gain(15, 1), [(1, 0x0F)]])
+def test_decoder_error_after_the_last_byte_is_kept(packet):
+    builder = started()
+    send_bytes(builder, UNKNOWN)
+    builder.run(10)
+    t = send_bytes(builder, P.clear(), packet)[1]
+    builder.run(10)
+    assert levels(builder)[t + 5:t + 9] == [1, 0, 1, 1]
+
+
+def coef_builder():
+    builder = started()
+    dual_setup(builder, {0: (3, 0x5000, 0x0040)}, 10)
+    settle(builder, enable(builder, 0))
+    return builder
+
+
+def test_coef_error_in_flight_is_cleared():
+    builder = coef_builder()
+    cycles = send_bytes(builder, P.coef(1, 5, 0x100), P.clear())
+    builder.run(20)
+    t = cycles[-1]
+    assert cycles[3] == t - 2
+    assert levels(builder)[t + 4:t + 8] == [0, 1, 0, 0]
+
+
+def test_coef_error_after_the_clear_is_kept():
+    builder = coef_builder()
+    t = send_bytes(builder, P.clear(), P.coef(1, 5, 0x100))[1]
+    builder.run(20)
+    assert levels(builder)[t + 10:t + 13] == [0, 1, 1]
+
+
+def dense_overrun(offset):
+    """Words every cycle at ratio 0.5 up to the first dropped word, whose
+    cycle less offset is the CLEAR's last byte."""
+    trial = started()
+    trial.send(P.ratio(0x2000_0000))
+    trial.drain()
+    trial.mode = DENSE
+    trial.run(60)
+    result = simulate(trial.words)
+    dropped = min(cycle for cycle, _ in result.errors) - T.OVERRUN_ERROR
+    builder = started()
+    builder.send(P.ratio(0x2000_0000))
+    builder.drain()
+    builder.mode = DENSE
+    builder.until(dropped - offset - 1)
+    builder.send(P.clear())
+    builder.until(dropped + 1)
+    builder.mode = SILENT
+    builder.run(20)
+    return builder, dropped
+
+
+@pytest.mark.parametrize("offset, expected", [(0, [0, 1, 0, 0]), (1, [0, 0, 1, 1]), (2, [0, 0, 0, 1])])
+def test_overrun_against_the_clear(offset, expected):
+    builder, dropped = dense_overrun(offset)
+    t = dropped - offset
+    assert levels(builder)[t + 4:t + 8] == expected
+
+
+def test_input_lost_holds_st_error_through_clears():
+    builder = started()
+    builder.run(60)
+    gap = builder.cycle
+    builder.mode = SILENT
+    builder.run(60)
+    builder.mode = CONTRACT
+    for _ in range(5):
+        send_bytes(builder, P.clear())
+        builder.run(3)
+    result = simulate(builder.words)
+    assert result.epochs[0].resampler.lost and len(result.epochs[0].clears) == 5
+    first = min(cycle for cycle, _ in result.errors if cycle > gap)
+    assert set(result.status[first:]) == {1}
+
+
+def test_second_clear_changes_nothing():
+    builder = started()
+    send_bytes(builder, UNKNOWN)
+    builder.run(10)
+    cycles = send_bytes(builder, P.clear(), P.clear())
+    builder.run(10)
+    found = levels(builder)
+    assert found[cycles[1] + 5:] == [1] + [0] * (len(builder.words) - cycles[1] - 6)
+
+
+# ---- reset ------------------------------------------------------------------
+
+def test_reset_loses_a_clear_and_clears_st_error():
+    builder = started()
+    send_bytes(builder, UNKNOWN)
+    builder.run(10)
+    t = send_bytes(builder, P.clear())[-1]
+    builder.reset(2)
+    release = builder.cycle
+    builder.run(4)
+    x = send_bytes(builder, UNKNOWN)[0]
+    builder.run(20)
+    result = simulate(builder.words)
+    assert result.epochs[0].clears == [t + T.CLEAR_CYCLE] and result.epochs[1].clears == []
+    assert result.status[t + 1:x + 6] == [0] * (x + 5 - t)
+    assert result.status[x + 6:] == [1] * (len(builder.words) - x - 6)
+    assert release + T.LINK_IGNORED == x
+
+
+def test_clear_header_cut_by_reset_is_lost():
+    builder = started()
+    send_bytes(builder, UNKNOWN)
+    builder.run(10)
+    send_bytes(builder, P.clear()[:1])
+    builder.reset(2)
+    builder.raw(Word(valid=1, sop=0, cfg=0x01))
+    builder.queue.append((0, 0x01))
+    builder.run(20)
+    result = simulate(builder.words)
+    assert result.epochs[1].clears == [] and result.epochs[1].errors == []
+
+
+@pytest.mark.parametrize("offset", range(T.LINK_IGNORED))
+def test_clear_header_in_a_dropped_word_is_lost(offset):
+    builder = Builder()
+    builder.reset(2)
+    for cycle in range(T.LINK_IGNORED):
+        if cycle == offset:
+            builder.raw(Word(valid=1, sop=1, cfg=P.CLEAR << 4))
+        else:
+            builder.raw(Word(valid=int(cycle > offset), cfg=0x01))
+    builder.queue.append((0, 0x01))
+    builder.run(20)
+    result = simulate(builder.words)
+    assert result.epochs[0].clears == [] and result.errors == []
+
+
+def test_clear_in_the_first_accepted_word_is_decoded():
+    builder = Builder()
+    builder.reset(2)
+    cycles = send_bytes(builder, P.clear())
+    builder.run(20)
+    result = simulate(builder.words)
+    assert cycles[0] == builder.release + T.LINK_IGNORED
+    assert result.epochs[0].clears == [cycles[1] + T.CLEAR_CYCLE] and result.errors == []
+
+
+# ---- case files ---------------------------------------------------------------
+
+def test_sticky_cases_keep_their_form():
+    builder = started()
+    send_bytes(builder, UNKNOWN)
+    builder.run(10)
+    assert sticky(simulate(builder.words))
+    send_bytes(builder, P.clear())
+    builder.run(10)
+    result = simulate(builder.words)
+    assert not sticky(result)
+    changes = result.st_error_changes()
+    assert changes[0] == (0, 0) and [value for _, value in changes] == [0, 1, 0]
diff -ruN a/tests/model/test_packets.py b/tests/model/test_packets.py
--- a/tests/model/test_packets.py
+++ b/tests/model/test_packets.py
@@ -5,6 +5,7 @@
 import pytest
 
 from model import packets as P
+from model import timing as T
 
 
 def feed(decoder, *packets):
@@ -58,7 +59,7 @@
     assert errors == ["step above 0x4000"] * 2
 
 
-@pytest.mark.parametrize("kind", [0x0, 0x8, 0xF])
+@pytest.mark.parametrize("kind", [0x0, 0x9 if T.STATUS_CLEAR else 0x8, 0xF])
 def test_unknown_type_skips_to_the_next_sop(kind):
     stray = [(1, kind << 4), (0, 0x20), (0, 0x05)]
     actions, errors = feed(P.Decoder(), stray, P.delay(2, 9))
