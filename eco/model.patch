--- a/model/lpm_table.py
+++ b/model/lpm_table.py
@@ -111,7 +111,10 @@
     hardware's block number until the first block is given back; after that (exact_blocks false) the order in
     which write-backs finish decides, and block numbers are taken as abstract. Error flags mark stored words
     with one (1) or two (2) flipped bits. The bank ports' last-read copies are modelled for lookups issued one
-    at a time."""
+    at a time. The uncorrectable entries that a command meets are gathered with the round in which a lane reads
+    them (its first, second, ... entry of the range, all lanes in step), and the entries of one round count as one:
+    the sequencer's own read first, then the highest bank. Entries behind a pointer of a first-level range are
+    ordered as met, since no round is modelled for them."""
 
     def __init__(self):
         self.clear()
@@ -128,6 +131,7 @@
         self.sbe_count = 0
         self.dbe_count = 0
         self.dbe_index = 0
+        self.met = None
         self.completions = 0
 
     def free_blocks(self):
@@ -161,26 +165,41 @@
             if copy[0] == address:
                 copy[1] = entry
 
-    def _lane_read(self, level, index):
+    def _lane_read(self, level, index, round_number=None, sequencer=False):
         error = self.errors.get((level, index), 0)
         if error == 1:
             self.sbe_count = min(self.sbe_count + 1, 0xFFFF)
         if error == 2:
             self.dbe_count = min(self.dbe_count + 1, 0xFFFF)
             if level == 0:
-                self.dbe_index = 0x8000 | index
+                code = 0x8000 | index
             else:
                 block, offset = index
-                self.dbe_index = 0x8000 | 0x4000 | ((block & 0x3F) << 8) | offset
+                code = 0x8000 | 0x4000 | ((block & 0x3F) << 8) | offset
+            if round_number is None:
+                round_number = len(self.met) + 1000 if self.met is not None else 0
+            bank = self._place(level, index)[0]
+            if self.met is None:
+                self._take_index([(round_number, sequencer, bank, code)])
+            else:
+                self.met.append((round_number, sequencer, bank, code))
             return None
         return self._stored(level, index)
 
+    # first entry since the reset or the clearing write; one round gives one entry
+    def _take_index(self, met):
+        if not met or self.dbe_index & 0x8000:
+            return
+        first = min(entry[0] for entry in met)
+        chosen = max(entry for entry in met if entry[0] == first)
+        self.dbe_index = chosen[3]
+
     def arm(self, bank, two_bits):
         self.armed = (bank, 2 if two_bits else 1)
 
     # entry rule
-    def _rule(self, command, level, index, partial):
-        entry = self._lane_read(level, index)
+    def _rule(self, command, level, index, partial, round_number=None):
+        entry = self._lane_read(level, index, round_number)
         if entry is None:
             partial[0] = True
             return
@@ -193,7 +212,10 @@
             self._write(level, index, command.replacement())
 
     def apply(self, command):
+        self.met = []
         status = self._apply(command)
+        met, self.met = self.met, None
+        self._take_index(met)
         self.completions = (self.completions + 1) & 0xFFFF
         return status
 
@@ -213,8 +235,9 @@
             return OK
         if p <= 16:
             partial = [False]
-            for index in first_range(prefix, p):
-                entry = self._lane_read(0, index)
+            indices = first_range(prefix, p)
+            for index in indices:
+                entry = self._lane_read(0, index, (index - indices.start) >> 3)
                 if entry is None:
                     partial[0] = True
                     continue
@@ -225,7 +248,7 @@
                     self._rule_known(command, index, entry)
             return PARTIAL if partial[0] else OK
         index = prefix >> 8
-        entry = self._lane_read(0, index)
+        entry = self._lane_read(0, index, 0, sequencer=True)
         if entry is None:
             return UNCORRECTABLE
         if entry[0] != POINTER:
@@ -255,8 +278,9 @@
             self._write(1, (block, prefix & 0xFF), command.replacement())
             return OK
         partial = [False]
-        for offset in second_range(prefix, p):
-            self._rule(command, 1, (block, offset), partial)
+        offsets = second_range(prefix, p)
+        for offset in offsets:
+            self._rule(command, 1, (block, offset), partial, (offset - offsets.start) >> 3)
         if op == DELETE_LAST:
             self._write(0, index, command.replacement())
             del self.owner[index]
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -27,6 +27,10 @@
 OP_ROTATE = 0x0C
 OP_REPEAT = 0x0D
 OP_SPAN = 0x0E
+OP_CORE_RESET = 0x0F
+OP_SWEEP_PAIR = 0x10
+OP_CLEAR_SWEEP = 0x11
+OP_READ_SWEEP = 0x12
 
 
 def key(index, offset=0):
@@ -141,6 +145,56 @@
             payload |= blocker << (24 * (position + 1))
         self._line(OP_RACE, payload, note)
 
+    def core_reset(self, cycles=4, note=None):
+        self.table.clear()
+        self._line(OP_CORE_RESET, cycles, note)
+
+    # one command refused at classification, and the entry that it leaves in an empty DBE_INDEX
+    def _refused(self, lookup_key):
+        saved = self.table.dbe_index
+        self.table.dbe_index = 0
+        status = self.table.apply(Command(opcode=INSERT, prefix=lookup_key, length=24))
+        entry = self.table.dbe_index
+        self.table.dbe_index = saved
+        if status != UNCORRECTABLE:
+            raise ValueError("%s: a sweep command under %06x gives %s" % (self.name, lookup_key, STATUS_NAMES[status]))
+        self.commands += 1
+        return entry
+
+    def _pair(self, first_key, second_key):
+        counts = (self.table.dbe_count, self.table.completions, self.commands)
+        pair = (first_key, second_key, self._refused(first_key), self._refused(second_key))
+        self.table.dbe_count, self.table.completions, self.commands = counts
+        return pair
+
+    def _sweep_step(self, pair):
+        first = self._refused(pair[0])
+        self._refused(pair[1])
+        return first
+
+    def _pair_payload(self, pair):
+        first_key, second_key, first, second = pair
+        return (second << 64) | (first << 48) | (second_key << 24) | first_key
+
+    # the bench takes the two pairs in turn, so the register never holds an entry of the pair being swept
+    def sweep_pair(self, first_key, second_key, note=None):
+        self.pair = self._pair(first_key, second_key)
+        self._line(OP_SWEEP_PAIR, self._pair_payload(self.pair), note)
+
+    def clear_sweep(self, first_key, second_key, offsets, gap, late, note=None):
+        pairs = [self.pair, self._pair(first_key, second_key)]
+        for step in range(offsets + 1):
+            first = self._sweep_step(pairs[step % 2])
+        self.table.dbe_index = first
+        payload = self._pair_payload(pairs[1]) | (offsets << 80) | (gap << 88) | (late << 96)
+        self._line(OP_CLEAR_SWEEP, payload, note)
+
+    def read_sweep(self, lookup_key, offsets, note=None):
+        for _ in range(offsets):
+            entry = self._refused(lookup_key)
+        self.table.dbe_index = entry
+        self._line(OP_READ_SWEEP, (offsets << 80) | (entry << 48) | lookup_key, note)
+
     def text(self):
         out = ["// generated by model/make_cases.py from the reference model in model/lpm_table.py; do not edit",
                "// case %s: %d lines, %d commands" % (self.name, len(self.lines) + 1, self.commands)]
@@ -651,9 +705,95 @@
         case.core_read(REG_DBE_COUNT, note="one uncorrectable read")
         case.core_read(REG_SBE_COUNT)
     case.core_read(REG_FREE_BLOCKS)
+    first_index(case)
     return case
 
 
+def first_index(case):
+    # uncorrectable first-level entries, one bank armed at a time
+    spoiled = [0x3FFF, 0x3FFE, 0x3FFD, 0x3FFB]
+    for index in spoiled:
+        case.inject(index & 7, True)
+        case.insert(prefix_of(index), 16, 0x7000 | (index & 0xFF))
+        case.quiet()
+    case.core_write(REG_DBE_INDEX, 0)
+    case.core_write(REG_DBE_COUNT, 0)
+
+    # a burst keeps its first entry and counts all of them
+    for index in spoiled[:3]:
+        case.insert(prefix_of(index, 0x10), 24, 0x7110, expect=UNCORRECTABLE)
+    case.insert(prefix_of(spoiled[3]), 14, 0x7114, expect=PARTIAL, note="range after the burst")
+    case.quiet()
+    case.core_read(REG_DBE_INDEX, note="first of the burst")
+    case.core_read(REG_DBE_COUNT, note="every entry counted")
+
+    # after a clearing write the next entry is taken and later ones are not
+    case.core_write(REG_DBE_INDEX, 0)
+    case.core_read(REG_DBE_INDEX)
+    for index in (spoiled[2], spoiled[0], spoiled[1]):
+        case.insert(prefix_of(index, 0x20), 24, 0x7220, expect=UNCORRECTABLE)
+    case.quiet()
+    case.core_read(REG_DBE_INDEX, note="first after the clear")
+    case.insert(prefix_of(spoiled[3], 0x20), 24, 0x7221, expect=UNCORRECTABLE)
+    case.quiet()
+    case.core_read(REG_DBE_INDEX, note="a later command leaves it")
+    case.core_read(REG_DBE_COUNT)
+
+    # lanes of one range in one cycle: the highest bank, and only the first round counts
+    row, pair, owner = 0x3810, 0x3820, 0x3900
+    for index in (row + 2, row + 5, pair + 1, pair + 8 + 6):
+        case.inject(index & 7, True)
+        case.insert(prefix_of(index), 16, 0x7300 | (index & 0xFF))
+        case.quiet()
+    case.insert(prefix_of(owner, 0x40), 20, 0x7420)
+    case.quiet()
+    for offset in (0x41, 0x46):
+        case.inject(8 + (offset & 7), True)
+        case.insert(prefix_of(owner, offset), 24, 0x7400 | offset)
+        case.quiet()
+    case.core_write(REG_DBE_INDEX, 0)
+    case.insert(prefix_of(row), 13, 0x7313, expect=PARTIAL, note="banks 2 and 5 in the first round")
+    case.quiet()
+    case.core_read(REG_DBE_INDEX)
+    case.core_write(REG_DBE_INDEX, 0)
+    case.insert(prefix_of(pair), 12, 0x7312, expect=PARTIAL, note="bank 1 in the first round, bank 6 in the second")
+    case.quiet()
+    case.core_read(REG_DBE_INDEX)
+    case.core_write(REG_DBE_INDEX, 0)
+    case.insert(prefix_of(owner, 0x40), 21, 0x7421, expect=PARTIAL, note="banks 9 and 14 in one cycle")
+    case.quiet()
+    case.core_read(REG_DBE_INDEX)
+    for offset in (0x40, 0x41, 0x46, 0x47):
+        case.lookup(key(owner, offset))
+    for index in range(row, row + 8):
+        case.lookup(key(index, 0x01))
+
+    # entries around the clearing write and reads across the arrival of an entry, swept over core cycles
+    case.core_write(REG_DBE_COUNT, 0)
+    case.sweep_pair(key(spoiled[0], 0x30), key(spoiled[1], 0x30))
+    case.clear_sweep(key(spoiled[2], 0x30), key(spoiled[3], 0x30), 32, 16, 240)
+    case.core_read(REG_DBE_INDEX, note="the late pair")
+    case.core_read(REG_DBE_COUNT, note="entries lost at the clear are counted")
+    case.read_sweep(key(spoiled[0], 0x40), 28)
+    case.core_read(REG_DBE_INDEX)
+
+    # a core reset clears the register, and the first entry after it is taken
+    case.core_reset(note="the register holds an entry")
+    case.core_read(REG_DBE_INDEX, note="reset value")
+    case.core_read(REG_DBE_COUNT)
+    case.core_read(REG_FREE_BLOCKS)
+    for index in (0x0777, 0x0666):
+        case.inject(index & 7, True)
+        case.insert(prefix_of(index), 16, 0x7500 | (index & 0xFF))
+        case.quiet()
+    for index in (0x0666, 0x0777):
+        case.insert(prefix_of(index, 0x50), 24, 0x7550, expect=UNCORRECTABLE)
+    case.quiet()
+    case.core_read(REG_DBE_INDEX, note="first after the reset")
+    case.core_read(REG_DBE_COUNT)
+    case.core_read(REG_CMD_COUNT)
+
+
 def epoch():
     case = Case("epoch")
     case.background(True)
