--- a/model/pme_model.py
+++ b/model/pme_model.py
@@ -115,14 +115,15 @@
 
 
 def deposit(density, record):
-    """Adds one particle's mass into the density grid (in place)."""
+    """Adds one particle's mass into the density grid (in place). Every cell
+    saturates at 2^32 - 1."""
     base, (wx, wy, wz), _, _ = particle_stencil(record)
     mass = unpack_particle(record)[3]
     for dx, dy, dz, index in stencil_cells(base):
         wxy = (wx[dx] * wy[dy]) >> 16
         mxy = (mass * wxy) >> 16
         add = (mxy * wz[dz]) >> 16
-        density[index] = (density[index] + add) & MASK32
+        density[index] = min(density[index] + add, MASK32)
     return density
 
 
@@ -261,11 +262,29 @@
     density = deposit(new_grid(), pack_particle(position(6.3), position(8.7), position(12.9), 1 << 30))
     expect("mass kept", 0 <= (1 << 30) - sum(density) < 30 * (1 << 14), True)
 
-    # Wrap of the density at 2^32
+    # Saturation of the density at 2^32 - 1
     density = new_grid()
     density[cell(4, 4, 4)] = MASK32
     deposit(density, pack_particle(position(4.0), position(4.0), position(4.0), 1 << 20))
-    expect("density wraps", density[cell(4, 4, 4)] < (1 << 20), True)
+    expect("density saturates", density[cell(4, 4, 4)], MASK32)
+    expect("neighbour below the limit", density[cell(4, 4, 3)], 1 << 17)
+
+    heavy = pack_particle(position(8.5), position(8.5), position(8.5), MASK32)
+    density = new_grid()
+    deposit(density, heavy)
+    centre = density[cell(8, 8, 8)]
+    expect("centre of a heavy particle", centre, 1811939327)
+    density[cell(8, 8, 8)] = MASK32 - centre
+    deposit(density, heavy)
+    expect("sum at the limit", density[cell(8, 8, 8)], MASK32)
+    density[cell(8, 8, 8)] = MASK32 - centre - 1
+    deposit(density, heavy)
+    expect("sum below the limit", density[cell(8, 8, 8)], MASK32 - 1)
+
+    # Saturation keeps the result independent of the order of deposits
+    records = [pack_particle(position(8.5), position(8.5), position(8.5 + 0.37 * n), MASK32 - n) for n in range(6)]
+    forward = deposit_all(new_grid(), records)
+    expect("order", deposit_all(new_grid(), records[::-1]), forward)
 
     # Gradient of a linear ramp, inside and at the faces
     phi = [0] * CELLS
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -128,6 +128,10 @@
     return rng.getrandbits(32)
 
 
+def heavy_word(rng):
+    return 0xFFFFFFFF - rng.getrandbits(12)
+
+
 # ----------------------------------------------------------------------------
 # Potentials
 # ----------------------------------------------------------------------------
@@ -344,6 +348,88 @@
     return case
 
 
+# ----------------------------------------------------------------------------
+# Saturating accumulation
+# ----------------------------------------------------------------------------
+def centred(x, y, z, mass):
+    """A particle at the centre of cell (x, y, z), where the cell weight is
+    0.75 on every axis."""
+    return model.pack_particle((x << 24) | 0x800000, (y << 24) | 0x800000, (z << 24) | 0x800000, mass)
+
+
+def mass_for_sum(x, y, z, wanted):
+    """Mass of a centred particle that adds exactly `wanted` to its cell."""
+    index = model.cell(x, y, z)
+    low, high = 0, model.MASK32
+    while low < high:
+        middle = (low + high) // 2
+        if model.deposit(model.new_grid(), centred(x, y, z, middle))[index] < wanted:
+            low = middle + 1
+        else:
+            high = middle
+    assert model.deposit(model.new_grid(), centred(x, y, z, low))[index] == wanted
+    return low
+
+
+def unbounded_sums(records):
+    totals = [0] * model.CELLS
+    for record in records:
+        single = model.deposit(model.new_grid(), record)
+        for index in range(model.CELLS):
+            totals[index] += single[index]
+    return totals
+
+
+def case_saturate(rng):
+    case = Case("saturate")
+    case.clear()
+
+    # Back to back in one column, an even z base puts the centre cell in the
+    # upper word, which the next particle takes from the pending register. An
+    # odd base puts it in the lower word, read from the array, and bases 2 and
+    # 3 in turn forward into the lower word.
+    forwarded_upper = [centred(3, 5, 10, heavy_word(rng)) for _ in range(6)]
+    forwarded_lower = [centred(6, 9, 2 + n % 2, heavy_word(rng)) for n in range(8)]
+    from_array = [centred(9, 14, 13, heavy_word(rng)) for _ in range(5)]
+
+    # Two full masses, then a third whose contribution ends the sum exactly
+    # at 2^32 - 2, 2^32 - 1 or 2^32
+    targets = [((12, 2, 20), (1 << 32) - 2), ((1, 6, 20), (1 << 32) - 1),
+               ((14, 11, 20), 1 << 32), ((4, 12, 7), 1 << 32)]
+    full = centred(8, 8, 8, model.MASK32)
+    two_full = 2 * model.deposit(model.new_grid(), full)[model.cell(8, 8, 8)]
+    limits = []
+    for (x, y, z), total in targets:
+        limits += [centred(x, y, z, model.MASK32), centred(x, y, z, model.MASK32),
+                   centred(x, y, z, mass_for_sum(x, y, z, total - two_full))]
+
+    records = forwarded_upper + forwarded_lower + from_array + limits
+    totals = unbounded_sums(records)
+    case.deposit(records, PACE_HELD)
+    for (x, y, z), total in targets:
+        assert totals[model.cell(x, y, z)] == total
+        assert case.density[model.cell(x, y, z)] == min(total, model.MASK32)
+    case.density_out()
+
+    # Clustered bursts on top of the saturated cells
+    burst = clustered_particles(rng, 96, heavy_word)
+    stepped = clustered_particles(rng, 64, heavy_word)
+    case.deposit(burst, PACE_HELD)
+    case.deposit(stepped, PACE_STEPPED)
+    totals = [a + b for a, b in zip(totals, unbounded_sums(burst + stepped))]
+    case.density_out()
+    # Enough cells past 2^32 that the run cannot pass on a wrapping bank
+    past = sum(total > model.MASK32 for total in totals)
+    assert past >= 20, past
+
+    # A clear leaves no saturated cell behind
+    case.clear()
+    case.deposit(random_particles(rng, 40, mass_word), PACE_HELD)
+    case.density_out()
+    print(f"saturate: {past} cells driven past 2^32")
+    return case
+
+
 CASES = {
     "workload": (case_workload, 11),
     "faces": (case_faces, 12),
@@ -353,6 +439,7 @@
     "reset": (case_reset, 16),
     "random": (case_random, 3),
     "force_scale": (case_force_scale, 17),
+    "saturate": (case_saturate, 18),
 }
 
 
