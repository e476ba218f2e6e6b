Release 2.1, reference model. The register file gets host_error: set when a completion with
status 3 is taken at the completion port, kept over every other reset, cleared by the core reset,
read as status bit 3. Unit tests cover the register alone and the model over each reset, with a
completion held by cpl_ready. Applies after 01_host_error_rtl.

diff -ruN a/model/registers.py b/model/registers.py
--- a/model/registers.py
+++ b/model/registers.py
@@ -1,7 +1,7 @@
 # Symi-TSS register file and ring node
 from formats import (
     PORTS, RING_PACKET_WORDS, RING_STATUS_BAD, RING_STATUS_BUSY, RING_STATUS_OK,
-    RING_WORD_RESPONSE_DATA, RING_WORD_RESPONSE_STATUS, RING_WORD_WRITE_DATA, RingHeader,
+    RING_WORD_RESPONSE_DATA, RING_WORD_RESPONSE_STATUS, RING_WORD_WRITE_DATA, STATUS_READ_ERROR, RingHeader,
 )
 
 REGISTER_ID = 0x00
@@ -67,10 +67,16 @@
         self.sweep_done = False
         self.port_enabled = [False] * PORTS
         self.credit = [0] * PORTS
+        self.host_error = False
 
     def reset(self):
         for registers in self.ports:
             registers.reset()
+        self.host_error = False
+
+    def completion_taken(self, status):
+        if status == STATUS_READ_ERROR:
+            self.host_error = True
 
     def _decode(self, address):
         for port, base in enumerate(PORT_BASES):
@@ -83,6 +89,7 @@
             return ID_VALUE, RING_STATUS_OK
         if address == REGISTER_STATUS:
             value = int(self.sweep_done) | (int(self.port_enabled[0]) << 1) | (int(self.port_enabled[1]) << 2)
+            value |= int(self.host_error) << 3
             return value, RING_STATUS_OK
         port, name = self._decode(address)
         if name is None:
diff -ruN a/model/test_tss_model.py b/model/test_tss_model.py
--- a/model/test_tss_model.py
+++ b/model/test_tss_model.py
@@ -271,6 +271,26 @@
         registers.reset()
         self.assertEqual(registers.read(0x14), (8, 1))
 
+    def test_host_error_bit(self):
+        registers = RegisterFile()
+        others = (STATUS_DONE, STATUS_REFUSED_LIVE, STATUS_REFUSED_BAD, STATUS_LINK_RESET)
+        self.assertEqual(registers.read(0x01), (0, 1))
+        for status in others:
+            registers.completion_taken(status)
+        self.assertEqual(registers.read(0x01), (0, 1))
+        registers.completion_taken(STATUS_READ_ERROR)
+        self.assertEqual(registers.read(0x01), (8, 1))
+        for status in others:
+            registers.completion_taken(status)
+        self.assertEqual(registers.read(0x01), (8, 1))
+
+        # status is read-only: a write is refused and answers the value, flag included
+        self.assertEqual(registers.write(0x01, 0), (8, 3))
+        self.assertEqual(registers.write(0x01, 0xFFFF), (8, 3))
+        self.assertEqual(registers.read(0x01), (8, 1))
+        registers.reset()
+        self.assertEqual(registers.read(0x01), (0, 1))
+
     def test_ring_node(self):
         registers = RegisterFile()
         in_reset = [False]
@@ -710,6 +730,63 @@
         self.assertEqual([record.desc.oxid for record in model.frames[1]], [0x53])
         self.assertFalse(any(chunk.busy for chunk in model.chunks))
 
+    def host_error(self, model):
+        value, status = model.read_register(0x01)
+        self.assertEqual(status, 1)
+        return value >> 3 & 1
+
+    def test_host_error_over_resets(self):
+        held = [False]
+        timing = Timing(read_response=lambda address: 2 if address == 0xE_0000_0600 else 0,
+                        cpl_ready=lambda cycle: not held[0])
+        model = TssModel(timing=timing)
+
+        # refusals and link resets leave it clear
+        model.submit(Command(0x0C01, 0, 1, 0xC_0000_0000, 30000))
+        model.submit(Command(0x0C01, 0, 1, 0xC_1000_0000, 100), 50)
+        model.submit(Command(0x0C02, 1, 0, 0xC_2000_0000, 100), 50)
+        model.schedule_reset("mac", 900)
+        model.run()
+        self.assertEqual({completion.status for _, completion in model.completions},
+                         {STATUS_REFUSED_LIVE, STATUS_REFUSED_BAD, STATUS_LINK_RESET})
+        self.assertEqual(self.host_error(model), 0)
+
+        # a host read error held at the port sets it only when taken
+        held[0] = True
+        model.submit(Command(0x0C03, 0, 1, 0xE_0000_0000, 4096), model.cycle)
+        while not model.completion_queue:
+            model.run(until_cycle=model.cycle + 50)
+        model.run(until_cycle=model.cycle + 100)
+        self.assertEqual(self.host_error(model), 0)
+        held[0] = False
+        model.run()
+        self.assertEqual(model.completions[-1][1].status, STATUS_READ_ERROR)
+        self.assertEqual(self.host_error(model), 1)
+
+        # later completions and a mac, ring or AXI reset in mid-traffic keep it
+        for n, kind in enumerate(("mac", "ring", "axi")):
+            model.submit(Command(0x0C10 + n, n % 2, 1, 0xD_0000_0000 + n * 0x100000, 20000), model.cycle)
+            model.schedule_reset(kind, model.cycle + 300)
+            model.run(until_cycle=model.cycle + 302)
+            self.assertEqual(self.host_error(model), 1, kind)
+            model.run()
+            self.assertEqual(self.host_error(model), 1, kind)
+
+        # the core reset clears it
+        model.submit(Command(0x0C20, 0, 1, 0xD_1000_0000, 20000), model.cycle)
+        model.schedule_reset("core", model.cycle + 300)
+        model.run()
+        self.assertEqual(self.host_error(model), 0)
+
+        # an AXI reset with reads outstanding sets it through its status 3 completions
+        first = len(model.completions)
+        model.submit(Command(0x0C21, 0, 1, 0x8_0000_0000, 6000), model.cycle)
+        model.submit(Command(0x0C22, 1, 1, 0x8_0010_0000, 6000), model.cycle)
+        model.schedule_reset("axi", model.cycle + 60)
+        model.run()
+        self.assertEqual({completion.status for _, completion in model.completions[first:]}, {STATUS_READ_ERROR})
+        self.assertEqual(self.host_error(model), 1)
+
     def test_ring_reset_keeps_registers(self):
         model = TssModel()
         model.write_register(0x12, 1)
diff -ruN a/model/tss_model.py b/model/tss_model.py
--- a/model/tss_model.py
+++ b/model/tss_model.py
@@ -499,6 +499,7 @@
         if self.completion_queue and self.timing.completion_ready(self.cycle):
             completion = self.completion_queue.popleft()
             self.completions.append((self.cycle, completion))
+            self.registers.completion_taken(completion.status)
 
     # intake
 
