diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -72,19 +72,50 @@
    rest of a packet cut by a reset             Dropped without a count of malformed packets.
    FRAME_OFFSET of 38,400 or more              Malformed, as an argument out of range.
    F and r before the first chip               Not given, the status field is masked.
-   packets lost to a fab reset                 Not given in the drop count, the field is masked after it.
+   packets lost to a fab reset                 Not given in the drop count, the field is masked in the next
+                                               reply.
+   status counts                               Malformed packets decoded before the request, and drops placed
+                                               before the reply in the output FIFO, since the previous reply
+                                               of the core reset epoch, held at 0xFFFF. A reply lost after its
+                                               read still takes its counts and steps the read count.
    ==========================================  ==============================================================
 
 Some results depend on timing that the documents do not fix. Each case is
 therefore evaluated under several readings at once: results of a symbol
 leave the finger between 0 and 15 chips after its last chip, a word sent
-during traffic lands anywhere within six chips, the last 0 to 12 samples of
-a stream may stay in the front decimator, and a loaded result buffer may
-wait for the next chips. A packet is written only where all of them agree,
+during traffic lands between two chips before and six chips after the
+sample that it follows, the last 0 to 12 samples of a stream may stay in
+the front decimator, and a loaded result buffer may wait for the next
+chips. A packet is written only where all of them agree,
 and a status field keeps only the bits on which they agree. A case that
 lets a result reach a period already read out, or two symbols share a
 partial-sum word, is refused by the generator.
 
+The readings cannot place a drop against a status read during traffic, so a
+drop count there is masked. The directed case status_counters must check
+its counts exactly, so it gives the drops of replies 6 and 7 from the
+design's packet timing: reply 6 is requested so that it is written while a
+symbol packet waits, and that packet is the first drop after the read. The
+generator checks that the drops up to each of these reads are a number that
+the readings allow, and refuses the case if any other count of it is masked.
+The fab and core resets of that case are timed from their STATUS request so
+that they meet the reply while it is written, and after its read and before
+its commit.
+
+Two more fab resets in that case are timed from events on the ports. One
+falls just after the header of a reply has left on m_axis, so that the reply
+is cut before its last word. The other falls one fab_clk edge after a STATUS
+request is taken on s_axis, while the request is still in the configuration
+FIFO. The model does not decode that request, so it reads no counts and
+leaves no gap in the read count. A second stream then carries a fab reset
+during traffic, placed from the design's packet timing: it falls in the
+middle of a symbol packet's write and rises shortly before a packet is
+decided while the output FIFO's clear has not yet passed. The drops of that
+reset are given to reply 8 and left out of the comparison with the readings,
+which have no fab reset during traffic. The bench checks from the symbol
+sequence numbers that one packet more than the count is missing, which is
+the packet whose write the reset cut.
+
 Limits
 ------
 
@@ -100,3 +131,7 @@
 A run with a finger that starts at a later frame, or that changes its delay,
 needs a whole frame of 38,400 chips, so finger_start and delay_change are
 about 630,000 samples long and take most of the testbench's time.
+
+The malformed counter saturates only after 65,535 packets, so
+status_saturation sends 65,540 of them (1.3 ms of fab_clk) and runs apart
+from the other cases.
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -71,6 +71,10 @@
     return [(header(model.OPCODE_STATUS, 0, tag), 1)]
 
 
+def unknown_packet():
+    return [(header(0x06, 0), 1)]
+
+
 # case builder
 
 class Placeholder:
@@ -129,6 +133,9 @@
         self.expectations = []
         self.loss_windows = []
         self.masked_drops = set()
+        self.given_drops = {}
+        self.reset_drops = {}
+        self.exact_counts = False
         self.requires = []
         self.symbol_waits = []
         self.rolling = []
@@ -139,7 +146,7 @@
         return self.epochs[-1]
 
     def path(self, filename):
-        return f"tests/cases/{self.name}/{filename}"
+        return filename
 
     def line(self, text):
         if self.running:
@@ -159,7 +166,7 @@
             done = (count - 1) // 24
             return index, max(0, done - 1), done + (2 if settle_chips > 2 else 1)
         done = (count - 1) // 4
-        return index, max(0, done - 3), done + 4 * settle_chips
+        return index, max(0, done - 7), done + 4 * settle_chips
 
     def action(self, settle_chips, kind, *data):
         stream, low, high = self.where(settle_chips)
@@ -173,11 +180,27 @@
             self.line(f"config {data:08x} {last}")
             self.action(6, "word", data, last)
 
-    def status(self, tag):
-        placeholder = Placeholder()
-        self.line(placeholder)
-        self.statuses.append((len(self.epochs) - 1, tag, placeholder))
-        self.config(status_packet(tag))
+    def config_repeat(self, count, data, last):
+        self.line(f"config_repeat {count} {data:08x} {last}")
+        for _ in range(count):
+            self.action(6, "word", data, last)
+
+    def status(self, tag, lost=None):
+        # A reply lost after its read ("unsent" or "cut" on m_axis) takes its counts with it. A
+        # request lost before its read ("unread") never reaches the decoder, so the model skips it.
+        if lost is None:
+            placeholder = Placeholder()
+            self.line(placeholder)
+            self.statuses.append((len(self.epochs) - 1, tag, placeholder))
+        else:
+            self.line(f"expect_lost {tag:04x} {'unsent' if lost == 'unread' else lost}")
+        if lost == "unread":
+            self.line(f"config {status_packet(tag)[0][0]:08x} 1")
+        else:
+            self.config(status_packet(tag))
+
+    def wait_reply_header(self, tag):
+        self.line(f"wait_reply_header {tag:04x}")
 
     def ready(self, mode):
         self.line(f"ready {mode}")
@@ -282,7 +305,10 @@
         result.cut = None
         if cut is not None:
             stream, low = cut
-            result.cut = result.stream_bases[stream] + min(low, result.stream_outputs[stream])
+            if stream < 0:
+                result.cut = -1.0
+            else:
+                result.cut = result.stream_bases[stream] + min(low, result.stream_outputs[stream])
         results.append(result)
     return results
 
@@ -335,7 +361,7 @@
     return (((1 << width) - 1) & ~((1 << differing) - 1)) << low
 
 
-def status_expectation(runs, epoch, tag, masked_drops):
+def status_expectation(runs, epoch, tag, masked_drops, given_drops, reset_drops):
     words = []
     for results in runs:
         status = results[epoch].statuses[tag]
@@ -357,6 +383,9 @@
     masks[3] = field_mask([word[3] for word in words], 31, 16) | field_mask([word[3] for word in words], 15, 0)
     if tag in masked_drops:
         masks[3] &= 0x0000FFFF
+    if tag in given_drops:
+        value[3] = (given_drop_count(runs, epoch, tag, given_drops, reset_drops) << 16) | (value[3] & 0xFFFF)
+        masks[3] |= 0xFFFF0000
     for index in (0, 4):
         if len({word[index] for word in words}) != 1:
             masks[index] = 0
@@ -364,6 +393,19 @@
     return value, masks
 
 
+def given_drop_count(runs, epoch, tag, given_drops, reset_drops):
+    # The readings cannot place a drop against a read during traffic, so a directed case gives the
+    # counts from the design's packet timing. The drops up to each read, from the first given reply
+    # on, must be a number that the readings allow. The model has no fab reset during traffic, so
+    # the drops given for one are left out of that comparison.
+    tags = list(given_drops)[:list(given_drops).index(tag) + 1]
+    given = sum(given_drops[item] - reset_drops.get(item, 0) for item in tags)
+    sums = [sum(results[epoch].statuses[item]["drops"] for item in tags) for results in runs]
+    if not min(sums) <= given <= max(sums):
+        raise RuntimeError(f"{given} drops up to status {tag:04x} outside the readings {sorted(set(sums))}")
+    return given_drops[tag]
+
+
 def hex_lines(words_list):
     lines = [f"// generated by {GENERATOR}"]
     for words in words_list:
@@ -544,9 +586,14 @@
 
     # status expectations
     for epoch, tag, placeholder in case.statuses:
-        value, masks = status_expectation(runs, epoch, tag, case.masked_drops)
+        value, masks = status_expectation(runs, epoch, tag, case.masked_drops, case.given_drops, case.reset_drops)
+        reads = {results[epoch].statuses[tag]["reads"] for results in runs}
+        if len(reads) != 1:
+            raise RuntimeError(f"{case.name}: read count of status {tag:04x} differs between readings")
         fields = " ".join(f"{word:08x} {mask:08x}" for word, mask in zip(value, masks))
-        placeholder.text = f"expect_status {tag:04x} {fields}"
+        placeholder.text = f"expect_status {tag:04x} {reads.pop():x} {fields}"
+        if case.exact_counts and masks[3] != 0xFFFFFFFF:
+            raise RuntimeError(f"{case.name}: counts of status {tag:04x} not determined, mask {masks[3]:08x}")
         if masks[1] != 0xFFFFFFFF or masks[2] != 0xFFFFFFFF or masks[3] != 0xFFFFFFFF:
             report["undetermined"].append(f"status {tag:04x} masks {masks[1]:08x} {masks[2]:08x} {masks[3]:08x}")
 
@@ -1010,8 +1057,171 @@
     return case
 
 
+# status counters
+
+# The request of reply 6 is sent after this sample, so that the reply is written while symbol
+# packet NEAR_DROP_PACKET waits, and that packet is the first drop decided after the read.
+NEAR_DROP_SAMPLE = 19209
+NEAR_DROP_PACKET = 36
+# the last symbol packet that the stream forms
+LAST_PACKET = 42
+# From the STATUS request to the fab reset, and to the core reset, in ns. The fab reset meets the
+# reply while it is written, and the core reset after the read and before the commit.
+CUT_BY_FAB_NS = 74
+CUT_BY_CORE_NS = 120
+# Fab reset in the second stream, timed from the design's packet timing. It falls 180 ns into
+# the write of a symbol packet, which is lost without a count, and rises 70 ns before the third
+# packet after that is decided, while the output FIFO's clear has 70 ns left to pass. That packet
+# and the two formed while fab_rst_n is low are the drops counted in reply 8.
+TAIL_CHIPS = 240
+FAB_RESET_SAMPLE = 1174
+FAB_RESET_NS = 12250
+RESET_DROPS = 3
+REPLY_8_SAMPLE = 2800
+
+
+def status_counters():
+    case = Case("status_counters")
+    case.drops_allowed = True
+    case.exact_counts = True
+
+    # malformed packets of three kinds before the first reply, then back to back replies and
+    # malformed packets between replies, the last one ending on the word before the request
+    case.config(unknown_packet())
+    case.config([(header(model.OPCODE_MODE, 2), 0), (0, 1)])
+    case.config(finger_packet(model.NUM_FINGERS, 1, 0, 1))
+    case.status(1)
+    case.status(2)
+    case.config(unknown_packet())
+    case.config(offset_packet(model.FRAME_CHIPS))
+    case.status(3)
+    case.config([(header(model.OPCODE_STATUS, 1, 0x0BAD), 1)])
+    case.status(4)
+    case.status(5)
+    case.wait_ns(2000)
+
+    # a reply lost while it is written, and one lost while it waits in the output FIFO
+    case.config(unknown_packet())
+    case.config(unknown_packet())
+    case.status(0x10, lost="unsent")
+    case.wait_ns(CUT_BY_FAB_NS)
+    case.reset("fab", 400)
+    case.config(unknown_packet())
+    case.status(0x11)
+    case.wait_ns(2000)
+    case.ready("off")
+    case.config(unknown_packet())
+    case.config(unknown_packet())
+    case.status(0x12, lost="unsent")
+    case.wait_ns(3000)
+    case.reset("fab", 400)
+    case.ready("on")
+    case.config(unknown_packet())
+    case.status(0x13)
+
+    # a reply cut on m_axis after its header, then a request still in the configuration FIFO
+    case.config(unknown_packet())
+    case.config(unknown_packet())
+    case.status(0x30, lost="cut")
+    case.wait_reply_header(0x30)
+    case.reset("fab", 400)
+    case.config(unknown_packet())
+    case.status(0x31)
+    case.config(unknown_packet())
+    case.wait_ns(1000)
+    case.status(0x32, lost="unread")
+    case.reset("fab", 400)
+    case.config(unknown_packet())
+    case.status(0x33)
+
+    # enough replies for the read count to pass 15
+    case.status(0x14)
+    case.config(unknown_packet())
+    for tag in range(0x15, 0x1C):
+        case.status(tag)
+
+    # a reply cut by a core reset after its read
+    case.wait_ns(2000)
+    case.config(unknown_packet())
+    case.config(unknown_packet())
+    case.status(0x20, lost="unsent")
+    case.wait_ns(CUT_BY_CORE_NS)
+    case.reset("core", 400)
+    case.wait_ns(1000)
+
+    # drops with the output FIFO full, split by reply 6 and counted up to reply 7
+    fingers = [0, 121, 242]
+    code = 31
+    downlink = stimulus.Downlink(code, FRAME_START, 23)
+    packet_words = model.NUM_CODES + 1
+    written = (model.FIFO_WORDS - model.REPLY_WORDS - packet_words) // packet_words + 1
+    chips = NEAR_DROP_SAMPLE // model.SYMBOL_CHIPS + 6 * model.SYMBOL_CHIPS + 8
+    paths = standard_paths(fingers, 24)
+    samples = downlink.received(stream_length(chips), paths, 2.0, 15.0)
+    case.epoch.downlinks.append((downlink, FRAME_START))
+    case.config(offset_packet(model.FRAME_CHIPS - FRAME_START))
+    case.config(coefficient_packet(stimulus.umts_coefficients()))
+    case.config(unknown_packet())
+    case.config(mode_packet(0, UMTS_GAIN, ALL_CODES))
+    for index, delay in enumerate(fingers):
+        case.config(finger_packet(index, 1, delay, code))
+    code_wait(case)
+    case.status(0x21)
+    case.expect("symbols")
+    case.start_mod(samples, gsm=False)
+
+    # the replies before have left by then
+    case.wait_samples(400)
+    case.ready("off")
+    case.wait_samples(NEAR_DROP_SAMPLE - 3200)
+    case.config(unknown_packet())
+    case.wait_samples(NEAR_DROP_SAMPLE)
+    case.status(6)
+    case.config(unknown_packet())
+    case.config(unknown_packet())
+    case.wait_stream()
+    case.wait_ns(6000)
+    case.status(7)
+    case.ready("on")
+    case.wait_ns(40000)
+
+    # a fab reset during traffic, counted in reply 8
+    # its own downlink, since a second call would redraw the symbols of the first stream
+    tail_downlink = stimulus.Downlink(code, FRAME_START, 25)
+    tail = tail_downlink.received(len(samples) + stream_length(TAIL_CHIPS), paths, 2.0, 15.0)[len(samples):]
+    case.line("count_symbol_gaps")
+    case.start_mod(tail, gsm=False)
+    case.wait_samples(FAB_RESET_SAMPLE)
+    case.reset("fab", FAB_RESET_NS)
+    case.mark_loss(FAB_RESET_SAMPLE - 2 * model.SYMBOL_CHIPS ** 2, REPLY_8_SAMPLE)
+    case.wait_samples(REPLY_8_SAMPLE)
+    case.status(8)
+    case.wait_stream()
+    case.wait_ns(6000)
+    case.line(f"expect_symbol_gaps {RESET_DROPS + 1}")
+    case.given_drops = {6: NEAR_DROP_PACKET - written, 7: LAST_PACKET + 1 - NEAR_DROP_PACKET, 8: RESET_DROPS}
+    case.reset_drops = {8: RESET_DROPS}
+    case.require("symbols")
+    case.end()
+    return case
+
+
+def status_saturation():
+    case = Case("status_saturation")
+    case.exact_counts = True
+    case.config_repeat(65540, header(0x06, 0), 1)
+    case.status(1)
+    case.config(unknown_packet())
+    case.config(unknown_packet())
+    case.config(unknown_packet())
+    case.status(2)
+    case.end()
+    return case
+
+
 CASE_BUILDERS = [workload, fast_modulator, aligned_fingers, gsm, gsm_gain, resets, backpressure, frame_offset,
-                 gain_levels, malformed, finger_restart, finger_start, delay_change]
+                 gain_levels, malformed, finger_restart, finger_start, delay_change, status_counters,
+                 status_saturation]
 
 
 def main():
diff -ruN a/model/unzha_model.py b/model/unzha_model.py
--- a/model/unzha_model.py
+++ b/model/unzha_model.py
@@ -18,6 +18,7 @@
 CLEAR_CYCLES = 512
 FIFO_WORDS = 512
 REPLY_WORDS = 6
+COUNT_LIMIT = 0xFFFF
 POWER_BLOCK = 256
 
 HALF_BAND_TAPS = np.array([3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3], dtype=np.int64)
@@ -427,12 +428,13 @@
     chip_refs = np.zeros(chip_count, dtype=np.int64)
     chip_frames = np.zeros(chip_count, dtype=np.int64)
     errors = 0
+    errors_read = 0
     statuses = []
     ready_events = []
     mode_word = 0
 
     def apply(position, event, chip):
-        nonlocal code_enable, offset_pending, errors, mode_word
+        nonlocal code_enable, offset_pending, errors, errors_read, mode_word
         kind = event[0]
         if kind == "mode":
             code_enable = event[3]
@@ -475,11 +477,15 @@
             states = 0
             for index, finger in enumerate(fingers):
                 states |= finger.state << (2 * index)
+
+            # the decoder takes no word while a reply waits, so its read follows every earlier packet
             statuses.append({
-                "tag": event[1], "time": position - 0.5, "mode": mode_word,
-                "chip": chip_word, "power": power & 0xFFFFFFFF, "errors": errors & 0xFFFF,
+                "tag": event[1], "time": position - 0.5, "reads": len(statuses) % 16, "mode": mode_word,
+                "chip": chip_word, "power": power & 0xFFFFFFFF,
+                "errors": min(errors - errors_read, COUNT_LIMIT),
                 "states": (num_fingers << 28) | states,
             })
+            errors_read = errors
         elif kind == "ready":
             ready_events.append((position - 0.5, event[1]))
 
@@ -575,6 +581,7 @@
     occupancy = 0.0
     now = 0.0
     drops = 0
+    drops_read = 0
     rate = fifo_rate(bool(gsm_start is not None and gsm_start == 0))
     for time, kind, size, item in items:
         while ready_index < len(ready_events) and ready_events[ready_index][0] <= time:
@@ -589,7 +596,8 @@
         now = time
         free = FIFO_WORDS - occupancy
         if kind == 2:
-            item["drops"] = drops & 0xFFFF
+            item["drops"] = min(drops - drops_read, COUNT_LIMIT)
+            drops_read = drops
             if free < REPLY_WORDS:
                 result.warnings.append(f"status reply {item['tag']:04x} waits for space")
             occupancy += REPLY_WORDS
@@ -740,11 +748,11 @@
     return [header] + list(packet["words"])
 
 
-def status_words(status, drops):
+def status_words(status):
     return [
         status["mode"] & 0x010FFFFE,
         status["chip"],
         status["power"],
-        ((drops & 0xFFFF) << 16) | status["errors"],
+        (status["drops"] << 16) | status["errors"],
         status["states"],
     ]
