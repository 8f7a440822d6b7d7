--- a/model/lpi_model.py
+++ b/model/lpi_model.py
@@ -443,18 +443,27 @@
         self.collect()
 
     # --------------------------------------------------------- credits
-    def take_credit(self, core):
-        """One word written; False when the port holds no credit."""
-        if self.credits[core] == 0:
+    def credit_cycle(self, core, write=False, pulse=False):
+        """One cycle at a core's pins; False for a write without credit.
+
+        The count becomes C - w + p. A pulse at a full count with no write in
+        its cycle is dropped and sets the core's credit error, whatever the
+        next cycles hold.
+        """
+        count = self.credits[core]
+        if write and count == 0:
             return False
-        self.credits[core] -= 1
+        if pulse and not write and count == CORE_CREDITS:
+            self.credit_error |= 1 << core
+            return True
+        self.credits[core] = count - int(write) + int(pulse)
         return True
 
+    def take_credit(self, core):
+        return self.credit_cycle(core, write=True)
+
     def credit_pulse(self, core):
-        if self.credits[core] == CORE_CREDITS:
-            self.credit_error |= 1 << core
-        else:
-            self.credits[core] += 1
+        self.credit_cycle(core, pulse=True)
 
     def set_error(self, bit):
         self.error |= 1 << bit
--- a/tests/test_lpi_model.py
+++ b/tests/test_lpi_model.py
@@ -526,6 +526,64 @@
     assert model.credit_error == 0
 
 
+def credit_cycles(model, core, events):
+    """Cycles given as "w", "p", "wp" or ""; False if a write lacked credit."""
+    return all([model.credit_cycle(core, "w" in event, "p" in event) for event in events])
+
+
+@pytest.mark.parametrize("gap", [1, 2, 3])
+def test_credit_pulse_at_full_count_before_write(gap):
+    model = lpi.LpiModel()
+    assert credit_cycles(model, 5, ["p"] + [""] * (gap - 1) + ["w"])
+    assert model.credit_error == 1 << 5
+    assert model.credits[5] == 7
+
+
+def test_credit_pulse_with_write_at_full_count():
+    model = lpi.LpiModel()
+    assert credit_cycles(model, 5, ["wp", "w"])
+    assert model.credit_error == 0
+    assert model.credits[5] == 7
+
+
+def test_credit_pulses_at_seven_then_eight():
+    model = lpi.LpiModel()
+    assert credit_cycles(model, 5, ["w", "", "p", "p"])
+    assert model.credit_error == 1 << 5
+    assert model.credits[5] == 8
+
+
+def test_credit_pulse_in_first_cycle_after_reset():
+    model = lpi.LpiModel()
+    model.credit_cycle(62, pulse=True)
+    assert model.read(lpi.REG_CREDIT_HI) == 1 << 30
+    assert model.credits[62] == 8
+
+
+def test_credit_pulses_while_disabled():
+    model = lpi.LpiModel()
+    assert credit_cycles(model, 9, ["w"] * 4)
+    model.write(lpi.REG_ENABLE_LO, ~(1 << 9) & 0xFFFFFFFF)
+    assert credit_cycles(model, 9, ["p"] * 5)
+    assert model.credit_error == 1 << 9
+    assert model.credits[9] == 8
+
+    model.write(lpi.REG_CREDIT_LO, 1 << 9)
+    model.write(lpi.REG_ENABLE_LO, 0xFFFFFFFF)
+    model.credit_cycle(9, pulse=True)
+    assert model.credit_error == 1 << 9
+    assert model.credits[9] == 8
+
+
+def test_credit_write_needs_credit_at_cycle_start():
+    model = lpi.LpiModel()
+    assert credit_cycles(model, 0, ["w"] * 8)
+    assert not model.credit_cycle(0, write=True, pulse=True)
+    assert credit_cycles(model, 0, ["p", "wp", "w"])
+    assert model.credits[0] == 0
+    assert model.credit_error == 0
+
+
 # ============================================================================
 # Command line
 # ============================================================================
