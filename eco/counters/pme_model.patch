--- a/model/pme_model.py
+++ b/model/pme_model.py
@@ -214,15 +214,15 @@
 # ----------------------------------------------------------------------------
 # Counters
 # ----------------------------------------------------------------------------
-def count_particles(records):
-    """(PARTICLES, CLIPPED, OUTSIDE) after the records of one phase."""
-    clipped = 0
-    outside = 0
+def count_particles(records, start=(0, 0, 0)):
+    """(PARTICLES, CLIPPED, OUTSIDE) after the records of one phase, counted
+    on from `start`. Each counter holds at 2^32 - 1."""
+    counts = list(start)
     for record in records:
         _, _, is_clipped, is_outside = particle_stencil(record)
-        clipped += is_clipped
-        outside += is_outside
-    return len(records) & MASK32, clipped & MASK32, outside & MASK32
+        for index, event in enumerate((True, is_clipped, is_outside)):
+            counts[index] = min(counts[index] + int(event), MASK32)
+    return tuple(counts)
 
 
 # ----------------------------------------------------------------------------
@@ -286,6 +286,20 @@
     forward = deposit_all(new_grid(), records)
     expect("order", deposit_all(new_grid(), records[::-1]), forward)
 
+    # Event counters, each holding at 2^32 - 1 on its own
+    inside = pack_particle(position(5.5), position(6.5), position(7.5), 1)
+    face = pack_particle(position(0.5), position(6.5), position(7.5), 1)
+    beyond = pack_particle(position(5.5), position(6.5), position(32.5), 1)
+    expect("counts of one phase", count_particles([inside, face, beyond, face]), (4, 2, 1))
+    expect("counts from a start", count_particles([inside, face], (10, 20, 30)), (12, 21, 30))
+    top = MASK32
+    expect("counts end at 2^32 - 2", count_particles([inside], (top - 2, top - 3, 0)), (top - 1, top - 3, 0))
+    expect("counts end at 2^32 - 1", count_particles([face], (top - 1, top - 1, top - 1)), (top, top, top - 1))
+    expect("counts past 2^32 - 1", count_particles([beyond] * 3, (top - 1, 5, top - 2)), (top, 5, top))
+    expect("saturated counter holds", count_particles([face] * 4, (top, top, 7)), (top, top, 7))
+    expect("others keep counting", count_particles([inside, face, beyond] * 2, (3, top - 1, 9)), (9, top, 11))
+    expect("no wrap after 2^32 events", count_particles([beyond], (top, top, top)), (top, top, top))
+
     # Gradient of a linear ramp, inside and at the faces
     phi = [0] * CELLS
     for x in range(TILE_X):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -24,6 +24,9 @@
 STEP_POTENTIAL_IN = 4
 STEP_GATHER = 5
 STEP_CHECK = 6
+STEP_PRESET = 7
+STEP_SEND = 8
+STEP_STOP = 9
 
 REG_PARTICLES = 0x03
 REG_CLIPPED = 0x04
@@ -36,7 +39,7 @@
 MAX_PARTICLES = 2048
 MAX_DENSITY_BLOCKS = 4
 MAX_POTENTIAL_BLOCKS = 2
-MAX_STEPS = 64
+MAX_STEPS = 1024
 
 
 # ----------------------------------------------------------------------------
@@ -430,6 +433,198 @@
     return case
 
 
+# ----------------------------------------------------------------------------
+# Saturating event counters
+# ----------------------------------------------------------------------------
+COUNTER_ADDRESSES = (REG_PARTICLES, REG_CLIPPED, REG_OUTSIDE)
+TOP = model.MASK32
+
+
+def class_particle(rng, kind, word3):
+    """A particle inside the tile, clipped at one face, or outside it."""
+    position = [rng.uniform(1.0, 14.9), rng.uniform(1.0, 14.9), rng.uniform(1.0, 30.9)]
+    axis = rng.randrange(3)
+    limit = (model.TILE_X, model.TILE_Y, model.TILE_Z)[axis]
+    if kind == "clipped":
+        position[axis] = rng.choice([rng.uniform(0.0, 0.999), rng.uniform(limit - 1.0, limit - 0.001)])
+    elif kind == "outside":
+        position[axis] = rng.uniform(limit, 255.9)
+    record = model.pack_particle(*(model.position(p) for p in position), word3(rng))
+    assert model.particle_stencil(record)[2:] == (kind == "clipped", kind == "outside")
+    return record
+
+
+def class_particles(rng, pattern, word3):
+    """One particle per letter: i inside, c clipped, o outside."""
+    kinds = {"i": "inside", "c": "clipped", "o": "outside"}
+    return [class_particle(rng, kinds[letter], word3) for letter in pattern]
+
+
+class CounterCase(Case):
+    """Phases held open between steps, with counters preset after the clear
+    and read against the model during and after each phase."""
+
+    def __init__(self, name, rng):
+        super().__init__(name)
+        self.rng = rng
+        self.counts = (0, 0, 0)
+        self.exact = [0, 0, 0]
+        self.ends = [set(), set(), set()]
+        self.past_top = [0, 0, 0]
+        self.zero_presets = {}
+        self.carried = set()
+        self.gathering = False
+
+    def open(self, code, presets=None, pattern="", inject=0, pacing=PACE_HELD):
+        self.gathering = code == STEP_GATHER
+        counts = [0, 0, 0]
+        self.zero_presets = {}
+        for index, value in (presets or {}).items():
+            self.steps.append((STEP_PRESET << 56) | (COUNTER_ADDRESSES[index] << 40) | value)
+            counts[index] = value
+            zeros = TOP ^ value
+            if zeros and zeros & (zeros - 1) == 0:
+                self.zero_presets[index] = zeros.bit_length() - 1
+        self.counts = tuple(counts)
+        self.exact = counts
+        self.past_top = [0, 0, 0]
+        first, records = self.particles_for(pattern)
+        self.step(code, len(records), first, pacing, inject << 8)
+        self.counted(records)
+
+    def send(self, pattern, pacing=PACE_HELD):
+        first, records = self.particles_for(pattern)
+        self.step(STEP_SEND, len(records), first, pacing)
+        self.counted(records)
+
+    def stop(self):
+        self.step(STEP_STOP)
+        self.check_counts()
+
+    def particles_for(self, pattern):
+        word3 = tag_word if self.gathering else mass_word
+        records = class_particles(self.rng, pattern, word3)
+        first = len(self.particles)
+        self.particles.extend(records)
+        if self.gathering:
+            self.forces.extend(model.pack_force(model.gather(self.force, r)) for r in records)
+        else:
+            self.forces.extend([0] * len(records))
+            model.deposit_all(self.density, records)
+        return first, records
+
+    def counted(self, records):
+        self.counts = model.count_particles(records, self.counts)
+        for record in records:
+            _, _, is_clipped, is_outside = model.particle_stencil(record)
+            for index, event in enumerate((True, is_clipped, is_outside)):
+                self.exact[index] += int(event)
+                self.past_top[index] += int(event and self.exact[index] > TOP)
+        for index, bit in list(self.zero_presets.items()):
+            if self.counts[index] != TOP ^ (1 << bit):
+                self.carried.add((index, bit))
+                del self.zero_presets[index]
+        for index in range(3):
+            if self.exact[index] >= TOP - 1:
+                self.ends[index].add(min(self.exact[index], TOP + 1) - TOP)
+        self.check_counts()
+
+    def check_counts(self):
+        for address, value in zip(COUNTER_ADDRESSES, self.counts):
+            self.check(address, value)
+
+
+def case_counters(rng):
+    case = CounterCase("counters", rng)
+    case.clear()
+
+    # PARTICLES alone, ending at 2^32 - 2, 2^32 - 1 and past it, while
+    # CLIPPED and OUTSIDE keep counting
+    case.open(STEP_DEPOSIT, {0: TOP - 4, 1: 7, 2: 0x7FFFFFF0})
+    case.send("ico")
+    assert case.counts[0] == TOP - 1
+    case.send("i")
+    assert case.counts[0] == TOP
+    case.send("cocoi")
+    case.stop()
+
+    # A saturated counter through DENSITY_OUT and POTENTIAL_IN
+    case.density_out()
+    case.check_counts()
+    case.potential_in(random_potential(rng, 1 << 20, 1 << 16), 2, PACE_HELD)
+    case.check_counts()
+
+    # CLIPPED alone in GATHER. PARTICLES is not preset, so it counts from the
+    # clear with a particle held from the start command.
+    case.open(STEP_GATHER, {1: TOP - 2, 2: TOP - 40}, pattern="ic")
+    assert case.counts[1] == TOP - 1
+    case.send("oc")
+    assert case.counts[1] == TOP
+    case.send("ccoic", PACE_STEPPED)
+    case.stop()
+
+    # OUTSIDE alone
+    case.open(STEP_DEPOSIT, {0: TOP - 100, 2: TOP - 2})
+    case.send("o")
+    assert case.counts[2] == TOP - 1
+    case.send("io")
+    assert case.counts[2] == TOP
+    case.send("ooiocico", PACE_STEPPED)
+    case.stop()
+    case.clear()
+    case.check_counts()
+
+    # All three together, past the limit
+    case.open(STEP_GATHER, {0: TOP - 6, 1: TOP - 3, 2: TOP - 2})
+    case.send("cocicoic")
+    assert case.counts == (TOP, TOP, TOP)
+    case.send("oci")
+    case.stop()
+
+    # Events loaded into the counters' event registers in the clear cycle,
+    # with every counter saturated: the clear wins
+    case.open(STEP_DEPOSIT, inject=0b111)
+    case.send("icoco")
+    case.stop()
+
+    # Together, ending at 2^32 - 2, 2^32 - 1 and 2^32
+    case.open(STEP_GATHER, {0: TOP - 5, 1: TOP - 2, 2: TOP - 1})
+    case.send("coco")
+    assert case.counts == (TOP - 1, TOP, TOP)
+    case.stop()
+
+    # Together, ending at 2^32 - 1, past it and at 2^32 - 2, with the
+    # particles held from the start command
+    case.open(STEP_DEPOSIT, {0: TOP - 7, 1: TOP - 1, 2: TOP - 2}, pattern="icciocc")
+    assert case.counts == (TOP, TOP, TOP - 1)
+    case.stop()
+
+    # Saturated counters cleared by the next DEPOSIT, whose first particle is
+    # held from the start command
+    case.open(STEP_DEPOSIT, pattern="oic")
+    case.stop()
+
+    # Every counter read at 2^32 - 2, at 2^32 - 1 and past it
+    assert all(ends == {-1, 0, 1} for ends in case.ends), case.ends
+
+    # Presets with one zero bit, at a different bit in each counter. A fault
+    # in the all-ones detector for a bit that stays at one near the limit
+    # holds the counter early, so every bit is cleared in turn, and the
+    # events that follow must carry through it. DEPOSIT alone keeps the
+    # netlist runs short.
+    for phase in range(32):
+        bits = [(phase + 11 * index) % 32 for index in range(3)]
+        case.open(STEP_DEPOSIT, {index: TOP ^ (1 << bit) for index, bit in enumerate(bits)}, pattern="c")
+        case.send("o")
+        if TOP in case.counts:
+            case.send("coco")
+        case.stop()
+        assert all(past >= 2 for past, exact in zip(case.past_top, case.exact) if exact >= TOP), phase
+
+    assert len(case.carried) == 96, sorted({(i, b) for i in range(3) for b in range(32)} - case.carried)
+    return case
+
+
 CASES = {
     "workload": (case_workload, 11),
     "faces": (case_faces, 12),
@@ -439,6 +634,7 @@
     "reset": (case_reset, 16),
     "random": (case_random, 3),
     "force_scale": (case_force_scale, 17),
+    "counters": (case_counters, 19),
     "saturate": (case_saturate, 18),
 }
 
