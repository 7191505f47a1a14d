diff -ruN base/rtl/csc_pkg.sv src/rtl/csc_pkg.sv
--- a/rtl/csc_pkg.sv
+++ b/rtl/csc_pkg.sv
@@ -59,6 +59,7 @@
   localparam logic [15:0] REG_DROPPED = 16'h0005;
   localparam logic [15:0] REG_EVENTS = 16'h0006;
   localparam logic [15:0] REG_THRESHOLD = 16'h0010;
+  localparam logic [15:0] REG_STRIP_MASK = 16'h0018;
   localparam logic [15:0] REG_PEDESTAL = 16'h0100;
 
   localparam logic [31:0] ID_VALUE = {24'hC5C000, 8'(STRIPS)};
@@ -72,7 +73,7 @@
   localparam int RING_LATENCY = 16;
   localparam int RING_TIMEOUT = 12;
   localparam int FRAME_BYTES = 8;
-  localparam int WRITE_DATA_BITS = 20;
+  localparam int WRITE_DATA_BITS = 24;
 
   // Segment record
   typedef struct packed {
diff -ruN base/rtl/csc_reduction.sv src/rtl/csc_reduction.sv
--- a/rtl/csc_reduction.sv
+++ b/rtl/csc_reduction.sv
@@ -193,6 +193,7 @@
   logic [WINDOW_BITS-1:0] window;
   logic [2:0] min_layers;
   logic [LAYERS-1:0][THRESHOLD_BITS-1:0] threshold;
+  logic [LAYERS-1:0][STRIPS-1:0] strip_mask;
   logic [LAYERS-1:0] pedestal_pending;
   logic [LAYERS-1:0] pedestal_write;
   logic [STRIP_BITS-1:0] pedestal_strip;
@@ -274,6 +275,7 @@
       .cluster_h(cluster_h[l]),
       .cluster_overflow(cluster_overflow[l]),
       .threshold(threshold[l]),
+      .strip_mask(strip_mask[l]),
       .ped_write(pedestal_write[l]),
       .ped_strip(pedestal_strip),
       .ped_data(pedestal_data),
@@ -447,6 +449,7 @@
     .window(window),
     .min_layers(min_layers),
     .threshold(threshold),
+    .strip_mask(strip_mask),
     .layer_enable(layer_enable),
     .pedestal_pending(pedestal_pending),
     .pedestal_write(pedestal_write),
diff -ruN base/rtl/layer_region.sv src/rtl/layer_region.sv
--- a/rtl/layer_region.sv
+++ b/rtl/layer_region.sv
@@ -32,6 +32,7 @@
   output logic [CLUSTERS-1:0][HALF_STRIP_BITS-1:0] cluster_h,
   output logic cluster_overflow,
   input  logic [THRESHOLD_BITS-1:0] threshold,
+  input  logic [STRIPS-1:0] strip_mask,
   input  logic ped_write,
   input  logic [STRIP_BITS-1:0] ped_strip,
   input  logic [PEDESTAL_BITS-1:0] ped_data,
@@ -127,6 +128,7 @@
     .ped_strip(ped_strip),
     .ped_data(ped_data),
     .ped_read_strip(ped_read_strip),
+    .strip_mask(strip_mask),
     .ped_read_data(ped_read_value),
     .charge_valid(charge_valid),
     .charge_strip(charge_strip),
diff -ruN base/rtl/register_file.sv src/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -17,6 +17,7 @@
   output logic [WINDOW_BITS-1:0] window,
   output logic [2:0] min_layers,
   output logic [LAYERS-1:0][THRESHOLD_BITS-1:0] threshold,
+  output logic [LAYERS-1:0][STRIPS-1:0] strip_mask,
   input  logic [LAYERS-1:0] layer_enable,
   output logic [LAYERS-1:0] pedestal_pending,
   output logic [LAYERS-1:0] pedestal_write,
@@ -51,16 +52,23 @@
   logic pedestal_hit;
   logic pedestal_busy;
   logic threshold_hit;
+  logic strip_mask_hit;
   logic known;
   logic [LAYER_FIELD_BITS-1:0] pedestal_layer;
   logic [LAYER_FIELD_BITS-1:0] threshold_layer;
+  logic [LAYER_FIELD_BITS-1:0] strip_mask_layer;
   logic [31:0] read_value;
+  (* keep *) logic [STRIPS-1:0] strip_mask_read;
+  (* keep *) logic strip_mask_known;
+  (* keep *) logic strip_mask_answer;
 
   assign pedestal_layer = LAYER_FIELD_BITS'(address[9:6] - 4'd4);
   assign threshold_layer = address[LAYER_FIELD_BITS-1:0];
+  assign strip_mask_layer = address[LAYER_FIELD_BITS-1:0];
   assign pedestal_hit = address[15:10] == '0 && address[9:6] >= 4'd4 && address[9:6] < 4'(4 + LAYERS)
     && address[5:0] < STRIP_BITS'(STRIPS);
   assign threshold_hit = address[15:4] == REG_THRESHOLD[15:4] && address[3:0] < 4'(LAYERS);
+  assign strip_mask_hit = address[15:3] == REG_STRIP_MASK[15:3] && address[2:0] < 3'(LAYERS);
   assign pedestal_read_strip = address[STRIP_BITS-1:0];
   assign pedestal_busy = |pedestal_pending || |pedestal_write;
 
@@ -71,6 +79,8 @@
       read_value = 32'(pedestal_read_data[pedestal_layer]);
     end else if (threshold_hit) begin
       read_value = 32'(threshold[threshold_layer]);
+    end else if (strip_mask_hit) begin
+      read_value = 32'(strip_mask_read);
     end else begin
       case (address)
         REG_ID: read_value = ID_VALUE;
@@ -93,6 +103,12 @@
 
   access_t access;
 
+  // A STRIP_MASK read is answered apart from the 1.0 read logic, through the kept nets declared above, so that the
+  // ECO of release 1.1 adds it beside that logic and leaves the 1.0 read multiplexer in place
+  assign strip_mask_read = strip_mask[strip_mask_layer];
+  assign strip_mask_known = access != IDLE && access != SETTLE && strip_mask_hit;
+  assign strip_mask_answer = strip_mask_known && !write;
+
   // Serve one request at a time
   always_ff @(posedge clk_core or negedge rst_core_register_n) begin
     if (!rst_core_register_n) begin
@@ -115,8 +131,8 @@
           if (!(write && pedestal_hit && pedestal_busy)) begin
             access <= IDLE;
             answer <= request_seen;
-            answer_data <= write ? '0 : read_value;
-            answer_bad_address <= !known;
+            answer_data <= strip_mask_answer ? 32'(strip_mask_read) : write ? '0 : read_value;
+            answer_bad_address <= !known && !strip_mask_known;
           end
         end
       endcase
@@ -143,6 +159,7 @@
       window <= WINDOW_RESET;
       min_layers <= MIN_LAYERS_RESET;
       threshold <= {LAYERS{THRESHOLD_RESET}};
+      strip_mask <= '0;
       dropped_clear <= 1'b0;
     end else begin
       dropped_clear <= write_now && address == REG_DROPPED;
@@ -150,6 +167,9 @@
         if (threshold_hit) begin
           threshold[threshold_layer] <= data[THRESHOLD_BITS-1:0];
         end
+        if (strip_mask_hit) begin
+          strip_mask[strip_mask_layer] <= data[STRIPS-1:0];
+        end
         case (address)
           REG_SLOPE: slope <= data[SLOPE_FIELD_BITS-1:0];
           REG_WINDOW: window <= data[WINDOW_BITS-1:0];
diff -ruN base/rtl/ring_node.sv src/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -141,7 +141,7 @@
         3'd1: request_write <= byte_data[7];
         3'd2: request_address[15:8] <= byte_data;
         3'd3: request_address[7:0] <= byte_data;
-        3'd5: request_data[19:16] <= byte_data[3:0];
+        3'd5: request_data[23:16] <= byte_data;
         3'd6: request_data[15:8] <= byte_data;
         3'd7: request_data[7:0] <= byte_data;
         default: ;
diff -ruN base/rtl/strip_accumulator.sv src/rtl/strip_accumulator.sv
--- a/rtl/strip_accumulator.sv
+++ b/rtl/strip_accumulator.sv
@@ -15,6 +15,7 @@
   input  logic [STRIP_BITS-1:0] ped_strip,
   input  logic [PEDESTAL_BITS-1:0] ped_data,
   input  logic [STRIP_BITS-1:0] ped_read_strip,
+  input  logic [STRIPS-1:0] strip_mask,
   output logic [PEDESTAL_BITS-1:0] ped_read_data,
   output logic charge_valid,
   output logic [STRIP_BITS-1:0] charge_strip,
@@ -94,19 +95,42 @@
     end
   end
 
+  // Sample the strip mask as the last time sample begins
+  logic mask_sample;
+  logic [STRIPS-1:0] layer_mask;
+
+  assign mask_sample = sample_valid && sample_final && sample_strip == '0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      layer_mask <= '0;
+    end else if (mask_sample) begin
+      layer_mask <= strip_mask;
+    end
+  end
+
   // Accumulate into the charge registers
   // The registers rotate by one strip per sample, so the arriving strip is always at the head and no
   // strip decoder or read multiplexer is needed. Time sample 0 rewrites every strip, which realigns them.
   logic [STRIPS-1:0][CHARGE_BITS-1:0] strip_charge;
   logic [CHARGE_BITS-1:0] previous;
-  logic [CHARGE_BITS-1:0] accumulated;
+  (* keep *) logic [CHARGE_BITS-1:0] accumulated;
+  logic strip_masked;
+  (* keep *) logic [CHARGE_BITS-1:0] kept_charge;
 
   assign previous = difference_first ? '0 : strip_charge[0];
   assign accumulated = add(previous, CHARGE_BITS'(signed'(difference)), 1'b0);
 
+  // Store a masked strip's final charge as zero
+  // The finder then sees the strip as empty, while the finder's own paths stay as they are. Both nets keep their
+  // names through synthesis, so that the functional ECO can reuse the adder and join the charge registers to the
+  // new net.
+  assign strip_masked = difference_final && layer_mask[difference_strip];
+  assign kept_charge = accumulated & {CHARGE_BITS{!strip_masked}};
+
   always_ff @(posedge clk) begin
     if (difference_valid) begin
-      strip_charge <= {accumulated, strip_charge[STRIPS-1:1]};
+      strip_charge <= {kept_charge, strip_charge[STRIPS-1:1]};
     end
   end
 
diff -ruN base/model/csc_model.py src/model/csc_model.py
--- a/model/csc_model.py
+++ b/model/csc_model.py
@@ -35,6 +35,7 @@
         self.window = WINDOW_RESET
         self.min_layers = MIN_LAYERS_RESET
         self.thresholds = [THRESHOLD_RESET] * LAYERS
+        self.strip_masks = [0] * LAYERS
         self.pedestals = [[0] * strips for _ in range(LAYERS)]
 
     def copy(self):
@@ -43,6 +44,7 @@
         other.window = self.window
         other.min_layers = self.min_layers
         other.thresholds = list(self.thresholds)
+        other.strip_masks = list(self.strip_masks)
         other.pedestals = [list(row) for row in self.pedestals]
         return other
 
@@ -115,6 +117,11 @@
     return charges
 
 
+def kept_charges(charges, mask):
+    """Charges as the cluster finder takes them: a strip whose STRIP_MASK bit is set counts as 0."""
+    return [0 if (mask >> strip) & 1 else charge for strip, charge in enumerate(charges)]
+
+
 def centroid(charges, centre):
     strips = len(charges)
 
@@ -129,8 +136,9 @@
     return min(max(2 * centre + offset, 0), 2 * strips - 1)
 
 
-def find_clusters(charges, threshold):
+def find_clusters(charges, threshold, mask=0):
     strips = len(charges)
+    charges = kept_charges(charges, mask)
     maxima = []
     for centre in range(strips):
         left_ok = centre == 0 or charges[centre] > charges[centre - 1]
@@ -233,7 +241,8 @@
     """Return a Result whose words are the link words of the event.
 
     masks[0], masks[1] and masks[2] apply to header word 0, header word 1 and the trailer. They clear the slot and
-    the association time, which depend on the block's timing and not on the data.
+    the association time, which depend on the block's timing and not on the data. The thresholds and strip masks in
+    settings are the ones that the layers sampled as they started the event's last time sample.
     """
     result = Result()
     if event.cut:
@@ -243,7 +252,7 @@
     # Charges and clusters per layer
     for layer in range(LAYERS):
         charges = strip_charges(settings, event, layer)
-        half_strips, overflow = find_clusters(charges, settings.thresholds[layer])
+        half_strips, overflow = find_clusters(charges, settings.thresholds[layer], settings.strip_masks[layer])
         result.charges.append(charges)
         result.clusters.append(half_strips)
         result.overflow.append(overflow)
diff -ruN base/model/make_cases.py src/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -21,7 +21,9 @@
 FLAG_ALIGN = 0x8
 FLAG_PROMPT = 0x10
 FLAG_STREAM = 0x20
+FLAG_WRITE = 0x40
 ALIGN_SHIFT = 8
+WRITE_SHIFT = 16
 PHASE_CLASSES = 16
 STREAM_POOL = 16
 
@@ -61,9 +63,11 @@
                 self.triggers.add(trigger)
                 return Event(self.strips, trigger, self.rng.randrange(1 << 12))
 
-    def add(self, event, settings_index, gap=0, cycles=None, flags=0, note=""):
+    def add(self, event, settings_index, gap=0, cycles=None, flags=0, note="", write_cycle=None):
         whole = self.strips * SAMPLES
         cycles = whole if cycles is None else cycles
+        if write_cycle is not None:
+            flags |= FLAG_WRITE | (write_cycle << WRITE_SHIFT)
         event.cut = cycles < whole
         self.cases.append(Case(event, settings_index, gap, cycles, flags, note))
         return len(self.cases) - 1
@@ -183,18 +187,21 @@
     expected = []
     maxima = []
     for index, (layer, first, charges) in enumerate(probes):
-        found, _ = model.find_clusters(model.strip_charges(settings, event, layer), settings.thresholds[layer])
+        found, _ = model.find_clusters(model.strip_charges(settings, event, layer), settings.thresholds[layer],
+                                       settings.strip_masks[layer])
         for half_strip in [h for h in found if first <= h // 2 < first + len(charges)]:
             if layer == KEY_LAYER:
                 expected.append((half_strip, layer))
             else:
                 maxima.append((index, layer, half_strip))
 
-    # Choose a road for each maximum so that the key clusters stay out of each other's centroid sums
+    # Choose a road for each maximum so that the key clusters stay out of each other's centroid sums and off
+    # masked key strips
     occupied = set()
     for layer, first, charges in probes:
         if layer == KEY_LAYER:
             occupied.update(range(first, first + len(charges)))
+    masked = {strip for strip in range(run.strips) if (settings.strip_masks[KEY_LAYER] >> strip) & 1}
     roads = len(settings.slopes)
     for choice in itertools.product(range(roads), repeat=len(maxima)):
         keys = [half_strip - settings.slopes[(index + step) % roads] * (layer - KEY_LAYER)
@@ -202,7 +209,7 @@
         used = set(occupied)
         for key in keys:
             near = set(range(key // 2 - 2, key // 2 + 3 + key % 2))
-            if not 0 <= key < 2 * run.strips - 2 or near & used:
+            if not 0 <= key < 2 * run.strips - 2 or near & used or {key // 2, key // 2 + key % 2} & masked:
                 break
             used.update(range(key // 2, key // 2 + 1 + key % 2))
         else:
@@ -278,6 +285,20 @@
     run.add(random_event(run, 0, 2), 0)
     run.add(random_event(run, block, 2), block, gap=8, note="settings written again")
     run.add(random_event(run, block, 1), block)
+
+    # Mask the strips of every cluster of cases 4 and 5 before the reset, so that a mask that the reset left behind
+    # would change those two events
+    for index in (4, 5):
+        result = model.event_words(run.settings[0], run.cases[index].event)
+        for layer, half_strips in enumerate(result.clusters):
+            for half_strip in half_strips:
+                settings.strip_masks[layer] |= 1 << (half_strip // 2)
+    left_behind = run.settings[0].copy()
+    left_behind.strip_masks = list(settings.strip_masks)
+    for index in (4, 5):
+        event = run.cases[index].event
+        if model.event_words(left_behind, event).words == model.event_words(run.settings[0], event).words:
+            raise RuntimeError(f"reset_core case {index} does not show the strip masks")
     return run
 
 
@@ -514,9 +535,131 @@
         probes = [(layer, centres[slot] - 2, boundary_charges(run, scale, below))
                   for slot, (layer, scale, below) in enumerate(group)]
         probe_case(probes, "centroids on rounding boundaries, layers " + ", ".join(str(item[0]) for item in group))
+
+    # Strip masks
+    # Each masked strip carries a charge that would make it a maximum or move a centroid if it were counted.
+    last = strips - 1
+
+    def masked_block(masks, base=probe):
+        settings = base.copy()
+        for layer, bits in masks.items():
+            settings.strip_masks[layer] = sum(1 << bit for bit in bits)
+        return run.add_settings(settings)
+
+    def masked_case(block, probes, note):
+        event = probe_event(run, block, probes)
+        if event_unchanged(run, block, probe_block, event):
+            raise RuntimeError(f"clusters: {note} gives the same words without its masks")
+        run.add(event, block, note=note)
+
+    # Noisy strips masked beside real maxima, on the right, on the left and two strips away
+    beside = masked_block({0: [9], 1: [13], 3: [2], 4: [16]})
+    masked_case(beside, [(0, 6, [0, 120, 600, 3000, 40, 0]), (1, 12, [0, 4000, 500, 200, 0]),
+                         (3, 2, [6000, 0, 450, 150, 0]), (4, 15, [0, 500, 500, 0])],
+                "masked noisy strips beside maxima on layers 0, 1, 3 and 4")
+    beside_key = masked_block({KEY_LAYER: [5, 20], 5: [12]})
+    masked_case(beside_key, [(KEY_LAYER, 3, [0, 700, 2500, 0]), (KEY_LAYER, 19, [0, 8000, 0]),
+                             (5, 9, [0, 300, 350, 2000, 0])],
+                "masked noisy strips on the key layer and layer 5")
+
+    # Masked edge strips, then the same charges unmasked, so that every edge bit changes between events
+    edges = masked_block({0: [0, last], 1: [1, last - 1]})
+    edge_probes = [(0, 0, [3000, 600, 100, 0]), (0, last - 3, [0, 100, 600, 3000])]
+    masked_case(edges, edge_probes, "masked strips at both edges of layer 0")
+    probe_case(edge_probes, "the same charges unmasked")
+    edge_probes = [(1, 0, [600, 3000, 0]), (1, last - 2, [0, 3000, 600])]
+    masked_case(edges, edge_probes, "masked strips beside both edges of layer 1")
+    probe_case(edge_probes, "the same charges unmasked")
+    key_edge_probes = [(KEY_LAYER, 0, [3000, 600, 0]), (KEY_LAYER, last - 1, [0, 5000])]
+    key_edges = masked_block({KEY_LAYER: [0, last]})
+    masked_case(key_edges, key_edge_probes, "masked strips at both edges of the key layer")
+    probe_case(key_edge_probes, "the same charges unmasked")
+
+    # Every strip of a layer masked: the key layer, then all the others with six maxima on layer 4
+    # The key strips carry charges that set each of bits 0 to 14 somewhere, and with a key threshold of 0 any bit
+    # of a masked charge that reached the finder would make a maximum.
+    every_strip = list(range(strips))
+    middle = strips // 2
+    event = run.new_event()
+    baseline(run, event, probe, noise=0)
+    for layer in range(LAYERS):
+        set_charge(event, probe, layer, middle, 900)
+    for strip in range(strips):
+        set_charge(event, probe, KEY_LAYER, strip, 1 << strip if strip < 15 else -100 * (strip - 14))
+    zero_key = probe.copy()
+    zero_key.thresholds[KEY_LAYER] = 0
+    key_full = masked_block({KEY_LAYER: every_strip}, base=zero_key)
+    if event_unchanged(run, key_full, probe_block, event):
+        raise RuntimeError("clusters: masking the key layer changes nothing")
+    run.add(event, key_full, note="every key strip masked, so no segment")
+
+    event = run.new_event()
+    baseline(run, event, probe, noise=0)
+    for layer in range(LAYERS):
+        set_charge(event, probe, layer, middle, 900)
+    for strip in (1, 5, 9, strips - 8, strips - 4):
+        set_charge(event, probe, 4, strip, 1500)
+    others_full = masked_block({layer: every_strip for layer in range(LAYERS) if layer != KEY_LAYER})
+    if event_unchanged(run, others_full, probe_block, event):
+        raise RuntimeError("clusters: masking five layers changes nothing")
+    run.add(event, others_full, note="every strip of layers 0, 1, 3, 4 and 5 masked, so no hits and no overflow")
+
+    # Mask writes during an event
+    # The last time sample starts at lane cycle 7 STRIPS. A write answered before it must reach the event. Around
+    # it the event may take the mask before or after the write, but never a mixture, since the layer samples the
+    # whole mask at once. The mask covers an early and a late strip of the sweep, strip 0 among them.
+    sweep_strips = (0, strips // 2 - 2, strips - 4)
+    pattern = Event(strips, 0, 0)
+    baseline(run, pattern, probe, noise=0)
+    for strip in sweep_strips:
+        set_charge(pattern, probe, KEY_LAYER, strip, 700)
+    sweep_set = masked_block({KEY_LAYER: [sweep_strips[0], sweep_strips[2]]})
+    sweep_blocks = (probe_block, sweep_set)
+
+    # Drop the first sample of the last time sample, which is where the layer takes its mask
+    for block in (probe_block, sweep_set, probe_block):
+        event = run.new_event()
+        event.samples = pattern.samples
+        event.valid = [[list(times) for times in layer] for layer in pattern.valid]
+        event.valid[KEY_LAYER][0][SAMPLES - 1] = False
+        run.add(event, block, note="the key layer's first sample of the last time sample missing")
+
+    def sweep_case(position, write_cycle, note):
+        event = run.new_event()
+        event.samples = pattern.samples
+        event.valid = pattern.valid
+        run.add(event, sweep_blocks[position % 2], write_cycle=write_cycle, note=note)
+
+    last_sample = (SAMPLES - 1) * strips
+    writes = [2 * strips, 2 * strips] + list(range(last_sample - 50, last_sample - 30, 2))
+    writes += list(range(last_sample - 28, last_sample + 14, 4))
+    for position, cycle in enumerate(writes):
+        offset = cycle - last_sample
+        sweep_case(position, cycle, f"STRIP_MASK[{KEY_LAYER}] written from lane cycle {cycle} ({offset:+d})")
+    sweep_case(len(writes), None, "settings of the last write")
+
+    # Repeat on every other layer, with one write answered just before the last time sample and two that land in it
+    for layer in range(LAYERS):
+        if layer == KEY_LAYER:
+            continue
+        blocks = (probe_block, masked_block({layer: [sweep_strips[0], sweep_strips[2]]}))
+        first = probe_event(run, probe_block, [(layer, strip, [700]) for strip in sweep_strips])
+        for position, cycle in enumerate((last_sample - 38, last_sample - 12, last_sample - 4, None)):
+            event = first
+            if position:
+                event = run.new_event()
+                event.samples = first.samples
+                event.valid = first.valid
+            note = f"STRIP_MASK[{layer}] written from lane cycle {cycle}" if cycle else "settings of the last write"
+            run.add(event, blocks[position % 2], write_cycle=cycle, note=note)
     return run
 
 
+def event_unchanged(run, block, other_block, event):
+    words = model.event_words(run.settings[block], event).words
+    return words == model.event_words(run.settings[other_block], event).words
+
+
 def run_idle(strips):
     run = Run("idle", strips, 909)
     first = Settings(strips)
@@ -637,6 +780,10 @@
 def settings_words(settings):
     words = [settings.slope_register(), settings.window, settings.min_layers]
     words += settings.thresholds
+    for mask in settings.strip_masks:
+        if not 0 <= mask < 1 << settings.strips:
+            raise ValueError(f"strip mask {mask:x} has bits beyond strip {settings.strips - 1}")
+    words += settings.strip_masks
     for layer in range(LAYERS):
         words += settings.pedestals[layer]
     return words
@@ -661,6 +808,40 @@
     return words
 
 
+def changed_mask_bits(before, after):
+    """The strip mask bits that a write during an event changes, as (layer, bit) pairs."""
+    if (before.slopes, before.window, before.min_layers, before.thresholds, before.pedestals) != \
+            (after.slopes, after.window, after.min_layers, after.thresholds, after.pedestals):
+        raise RuntimeError("a write during an event may change strip masks only")
+    return [(layer, bit) for layer in range(LAYERS) for bit in range(before.strips)
+            if ((before.strip_masks[layer] ^ after.strip_masks[layer]) >> bit) & 1]
+
+
+def check_write(run, index):
+    """Check that the settings before and after a write during an event give different words, and that every
+    mixture of the two masks differs from both, so that the bench can tell a mask sampled at more than one time."""
+    case = run.cases[index]
+    if index + 1 >= len(run.cases):
+        raise RuntimeError(f"{run.name} case {index}: a write during an event needs a case after it")
+    before = run.settings[case.settings_index]
+    after = run.settings[run.cases[index + 1].settings_index]
+    changed = changed_mask_bits(before, after)
+    if not changed or len(changed) > 4:
+        raise RuntimeError(f"{run.name} case {index}: the write must change 1 to 4 mask bits, not {len(changed)}")
+    old = model.event_words(before, case.event).words
+    new = model.event_words(after, case.event).words
+    if old == new:
+        raise RuntimeError(f"{run.name} case {index}: the write does not change the event's words")
+    for count in range(1, len(changed)):
+        for part in itertools.combinations(changed, count):
+            mixed = before.copy()
+            for layer, bit in part:
+                mixed.strip_masks[layer] ^= 1 << bit
+            if model.event_words(mixed, case.event).words in (old, new):
+                raise RuntimeError(f"{run.name} case {index}: a partly written mask gives the same words")
+    return after
+
+
 def write_run(run, folder):
     strips = run.strips
     settings = [strips, len(run.settings)]
@@ -682,6 +863,12 @@
             expect_offset = len(expect)
             expect += [case.event.trigger, len(case.result.words)] + case.result.masks + case.result.words
 
+            # Follow an event with a write during it by its words under the written settings
+            if case.flags & FLAG_WRITE:
+                after = check_write(run, index)
+                result = model.event_words(after, case.event)
+                expect += [case.event.trigger, len(result.words)] + result.masks + result.words
+
             # Follow a stream start with its words as a cut event
             if case.flags & FLAG_STREAM:
                 cut = copy.copy(case.event)
@@ -721,6 +908,9 @@
             runs = sum(len(layer) for layer in result.runs)
             overflow = " overflow" if any(result.overflow) else ""
             text = f"{len(result.segments)} segments (roads {roads}), {runs} runs, {len(result.words)} words{overflow}"
+        if case.flags & FLAG_WRITE:
+            after = model.event_words(run.settings[run.cases[index + 1].settings_index], case.event)
+            text += f", or {len(after.words)} words with the write at lane cycle {case.flags >> WRITE_SHIFT}"
         note = f"  {case.note}" if case.note else ""
         print(f"  {run.name} case {index}: trigger {case.event.trigger:06x}, {text}{note}")
 
diff -ruN base/tb/csc_reduction_tb.sv src/tb/csc_reduction_tb.sv
--- a/tb/csc_reduction_tb.sv
+++ b/tb/csc_reduction_tb.sv
@@ -6,7 +6,7 @@
 
   import csc_pkg::*;
 
-  localparam int BLOCK_WORDS = 9 + LAYERS * STRIPS;
+  localparam int BLOCK_WORDS = 15 + LAYERS * STRIPS;
   localparam int EVENT_FIELDS = 8;
   localparam int MAX_CASES = 4096;
   localparam int MAX_WORDS = 512;
@@ -26,7 +26,9 @@
   localparam int FLAG_ALIGN = 8;
   localparam int FLAG_PROMPT = 16;
   localparam int FLAG_STREAM = 32;
+  localparam int FLAG_WRITE = 64;
   localparam int ALIGN_SHIFT = 8;
+  localparam int WRITE_SHIFT = 16;
 
   // The first 16 clk_smp edges of a start fall on clk_core edges in 16 different orders, each over a range of at
   // least 0.39 ns of phase.
@@ -42,6 +44,7 @@
 
   localparam logic [31:0] NO_EXPECT = 32'hFFFF_FFFF;
   localparam int ASSOCIATION_CYCLES = 11;
+  localparam logic [31:0] STRIP_MASK_FIELD = 32'((64'd1 << STRIPS) - 1);
 
   // Ports
   logic clk_core = 1'b0;
@@ -129,6 +132,8 @@
   real case_start_time [MAX_CASES];
   real case_done_time [MAX_CASES];
   longint case_done_cycle [MAX_CASES];
+  int case_write_answered [MAX_CASES];
+  bit case_outcome_chosen [MAX_CASES];
 
   // Checker state
   int errors = 0;
@@ -313,8 +318,18 @@
 
   // Case files
 
+  // Read the cases from the folder that +cases names, tests/cases by default
+  // The bench of a patched copy runs from the project's root, so it is pointed at the copy's own cases.
+  function automatic string case_folder();
+    string folder;
+    if (!$value$plusargs("cases=%s", folder)) begin
+      folder = "tests/cases";
+    end
+    return folder;
+  endfunction
+
   function automatic string case_path(input string kind);
-    return $sformatf("tests/cases/strips%0d/%s.%s.hex", STRIPS, test_name, kind);
+    return $sformatf("%s/strips%0d/%s.%s.hex", case_folder(), STRIPS, test_name, kind);
   endfunction
 
   task automatic load_file(input string kind);
@@ -363,8 +378,10 @@
       case_start_time[i] = 0.0;
       case_done_time[i] = 0.0;
       case_done_cycle[i] = 0;
+      case_write_answered[i] = -1;
+      case_outcome_chosen[i] = 1'b0;
     end
-    $display("%s: %0d cases for STRIPS = %0d from tests/cases/strips%0d", test_name, case_count, STRIPS, STRIPS);
+    $display("%s: %0d cases for STRIPS = %0d from %s/strips%0d", test_name, case_count, STRIPS, case_folder(), STRIPS);
   endtask
 
   function automatic int find_case(input logic [23:0] trigger);
@@ -417,6 +434,9 @@
   // Set when the wires may take the next cycle's values without waiting for an edge
   bit lane_free = 1'b0;
 
+  // Lane cycle of the event on the wires, -1 before its start
+  int lane_position = -1;
+
   task automatic lane_next_cycle();
     if (lane_free) begin
       lane_free = 1'b0;
@@ -518,37 +538,43 @@
     if (case_flags[index] & FLAG_ALIGN)
       align_start(index);
 
-    for (int n = 0; n < case_cycles[index]; n++) begin
-      lane_next_cycle();
-      if (n == 0 && strict_busy && ttc_busy !== 1'b0)
-        fail($sformatf("case %0d starts while ttc_busy is high", index));
-      line = lanes_mem[case_lane_offset[index] + n];
-      lane_data = line[71:0];
-      lane_valid = line[77:72];
-      lane_start = (n == 0);
-      ttc_trigger_number = (n == 0) ? case_trigger[index] : 24'(noise());
-      ttc_bunch_tag = (n == 0) ? case_bunch[index] : 12'(noise());
-
-      // Book the event at the edge that samples its start
-      if (n == 0) begin
-        @(posedge smp_clock);
-        case_start_time[index] = $realtime;
-        case_phase[index] = phase_class(to_ps(case_start_time[index]));
-        case_phase_ps[index] = phase_ps(to_ps(case_start_time[index]));
-        case_order[index] = started_count++;
-        case_epoch[index] = core_epoch;
-        if (case_flags[index] & FLAG_DROP) begin
-          case_state[index] = CASE_DROPPED;
-          drops_expected++;
-        end else begin
-          busy_change_time = $realtime;
-          case_state[index] = CASE_IN_FLIGHT;
-          slots_used++;
+    lane_position = -1;
+    fork
+      for (int n = 0; n < case_cycles[index]; n++) begin
+        lane_next_cycle();
+        if (n == 0 && strict_busy && ttc_busy !== 1'b0)
+          fail($sformatf("case %0d starts while ttc_busy is high", index));
+        line = lanes_mem[case_lane_offset[index] + n];
+        lane_data = line[71:0];
+        lane_valid = line[77:72];
+        lane_start = (n == 0);
+        ttc_trigger_number = (n == 0) ? case_trigger[index] : 24'(noise());
+        ttc_bunch_tag = (n == 0) ? case_bunch[index] : 12'(noise());
+        lane_position = n;
+
+        // Book the event at the edge that samples its start
+        if (n == 0) begin
+          @(posedge smp_clock);
+          case_start_time[index] = $realtime;
+          case_phase[index] = phase_class(to_ps(case_start_time[index]));
+          case_phase_ps[index] = phase_ps(to_ps(case_start_time[index]));
+          case_order[index] = started_count++;
+          case_epoch[index] = core_epoch;
+          if (case_flags[index] & FLAG_DROP) begin
+            case_state[index] = CASE_DROPPED;
+            drops_expected++;
+          end else begin
+            busy_change_time = $realtime;
+            case_state[index] = CASE_IN_FLIGHT;
+            slots_used++;
+          end
+          #(LANE_DRIVE);
+          lane_free = 1'b1;
         end
-        #(LANE_DRIVE);
-        lane_free = 1'b1;
       end
-    end
+      if (case_flags[index] & FLAG_WRITE)
+        write_during_event(index);
+    join
 
     if (case_flags[index] & FLAG_RESET_SMP) begin
       lane_next_cycle();
@@ -558,6 +584,37 @@
     end
   endtask
 
+  // Write the next case's strip masks while this case is on the lanes, from the lane cycle in its flags
+  task automatic write_during_event(input int index);
+    int cycle;
+    int block;
+    int first;
+    real answered;
+    logic [31:0] value;
+    cycle = case_flags[index] >> WRITE_SHIFT;
+    block = case_block[index + 1];
+    while (lane_position < cycle)
+      @(posedge smp_clock);
+    first = lane_position;
+    answered = 0.0;
+    for (int i = 0; i < BLOCK_WORDS; i++) begin
+      value = block_word(block, i);
+      if (value != shadow_value[i]) begin
+        reg_write(setting_address(i), value, "STRIP_MASK");
+        shadow_value[i] = value;
+
+        // Take the edge that puts out the status byte, since the write finished before the node answered it
+        answered = ring_in_time[(ring_in_total - 1) % RING_SLOTS] + 17.0 * RING_PERIOD;
+      end
+    end
+    current_block = block;
+
+    // Count the lane cycles that the block had sampled by then
+    case_write_answered[index] = int'((answered - case_start_time[index]) / smp_period - 0.5);
+    $display("%0.3f us: settings block %0d written during case %0d from lane cycle %0d, answered after lane cycle %0d",
+             $realtime / 1000.0, block, index, first, case_write_answered[index]);
+  endtask
+
   task automatic send_cases(input int first, input int last);
     for (int index = first; index <= last; index++) begin
       send_case(index);
@@ -603,6 +660,55 @@
     return 32'hFFFF_FFFF;
   endfunction
 
+  // Count the words that differ from one expected entry
+  function automatic int differences(input int base, input int length);
+    int count;
+    logic [31:0] mask;
+    if (length != expect_mem[base + 1])
+      return length;
+    count = 0;
+    for (int k = 0; k < length; k++) begin
+      mask = 32'hFFFF_FFFF;
+      if (k == 0)
+        mask = expect_mem[base + 2];
+      else if (k == 1)
+        mask = expect_mem[base + 3];
+      else if (k == length - 1)
+        mask = expect_mem[base + 4];
+      if ((rx_words[k] & mask) != (expect_mem[base + 5 + k] & mask))
+        count++;
+    end
+    return count;
+  endfunction
+
+  // Choose between the settings before and after a write during the event. The layer samples its mask when it
+  // starts the last time sample, so the event may show either, but never a mixture. A write answered before the
+  // lanes sent the last time sample must reach the event.
+  task automatic choose_outcome(input int index, input int length);
+    int old_entry;
+    int new_entry;
+    bit early;
+    if (case_outcome_chosen[index])
+      return;
+    case_outcome_chosen[index] = 1'b1;
+    old_entry = int'(case_expect_offset[index]);
+    new_entry = old_entry + 5 + int'(expect_mem[old_entry + 1]);
+    early = case_write_answered[index] >= 0 && case_write_answered[index] < (SAMPLES - 1) * STRIPS;
+    if (early) begin
+      case_expect_offset[index] = new_entry;
+      $display("trigger %06h must show the write answered after lane cycle %0d", case_trigger[index],
+               case_write_answered[index]);
+    end else if (differences(old_entry, length) == 0) begin
+      $display("trigger %06h shows the settings before the write", case_trigger[index]);
+    end else if (differences(new_entry, length) == 0) begin
+      case_expect_offset[index] = new_entry;
+      $display("trigger %06h shows the settings after the write", case_trigger[index]);
+    end else begin
+      fail($sformatf("trigger %06h matches neither the settings before the write nor those after it",
+                      case_trigger[index]));
+    end
+  endtask
+
   task automatic compare_event(input int index, input int length);
     int expected_length;
     logic [31:0] mask;
@@ -728,6 +834,8 @@
       check_damaged(index, length);
       damaged_count++;
     end else begin
+      if (case_flags[index] & FLAG_WRITE)
+        choose_outcome(index, length);
       compare_event(index, length);
       association = rx_words[1][16:12];
       if (rx_words[0][27] && association != 0)
@@ -838,6 +946,7 @@
   logic [7:0] ring_in_bytes [RING_SLOTS][8];
   logic [7:0] ring_out_bytes [RING_SLOTS][8];
   longint ring_in_edge [RING_SLOTS];
+  real ring_in_time [RING_SLOTS];
   int ring_in_total = 0;
   int ring_out_total = 0;
   int ring_in_position = 0;
@@ -889,8 +998,10 @@
 
       // Record frames as the node samples them
       if (ring_in_frame) begin
-        if (ring_in_position == 0)
+        if (ring_in_position == 0) begin
           ring_in_edge[ring_in_total % RING_SLOTS] = ring_cycle;
+          ring_in_time[ring_in_total % RING_SLOTS] = $realtime;
+        end
         ring_in_bytes[ring_in_total % RING_SLOTS][ring_in_position] = ring_in_data;
         ring_in_position++;
         if (ring_in_position == 8) begin
@@ -925,6 +1036,14 @@
     end
   end
 
+  // Bytes on ring_out, lost frames included
+  int ring_out_byte_count = 0;
+
+  always @(posedge ring_clock) begin
+    if (ring_out_frame === 1'b1)
+      ring_out_byte_count++;
+  end
+
   // Ring master
 
   task automatic ring_wait();
@@ -1062,7 +1181,9 @@
       return REG_MIN_LAYERS;
     if (index < 9)
       return REG_THRESHOLD + 16'(index - 3);
-    return REG_PEDESTAL + 16'(64 * ((index - 9) / STRIPS) + (index - 9) % STRIPS);
+    if (index < 15)
+      return REG_STRIP_MASK + 16'(index - 9);
+    return REG_PEDESTAL + 16'(64 * ((index - 15) / STRIPS) + (index - 15) % STRIPS);
   endfunction
 
   // Batches of back-to-back accesses
@@ -1183,6 +1304,24 @@
     start_of_run();
   endtask
 
+  // Strip mask values that differ between layers and set every data byte
+  function automatic logic [31:0] mask_pattern(input int layer);
+    case (layer)
+      0: return 32'h01F0_0FA5;
+      1: return 32'h020F_F05A;
+      2: return 32'h04AA_55C3;
+      3: return 32'h0855_AA3C;
+      4: return 32'h10C3_3C96;
+      default: return 32'h203C_C369;
+    endcase
+  endfunction
+
+  task automatic check_masks(input logic [31:0] expected [LAYERS], input string why);
+    for (int l = 0; l < LAYERS; l++)
+      reg_read(REG_STRIP_MASK + 16'(l), expected[l] & STRIP_MASK_FIELD, "STRIP_MASK");
+    $display("%0.3f us: all six STRIP_MASK registers read back %s", $realtime / 1000.0, why);
+  endtask
+
   task automatic expect_status(input logic [31:0] value);
     reg_read(REG_STATUS, value, "STATUS");
   endtask
@@ -1233,6 +1372,7 @@
   task automatic run_reset_core();
     logic [7:0] status;
     logic [31:0] result;
+    logic [31:0] cleared [LAYERS];
     ready_percent = 30;
     fork
       begin
@@ -1287,9 +1427,63 @@
     ready_percent = 100;
     reg_read(REG_SLOPE, SLOPE_RESET, "SLOPE");
     reg_read(REG_DROPPED, 32'h0, "DROPPED");
+    for (int l = 0; l < LAYERS; l++)
+      cleared[l] = 32'h0;
+    check_masks(cleared, "at their reset value");
     send_cases(6, case_count - 1);
     final_checks(1'b0);
     check_events_after_core_reset();
+    mask_after_core_reset();
+  endtask
+
+  // Reset the core again with the block idle, and write a strip mask in the first clk_ring cycle after the release
+  task automatic mask_after_core_reset();
+    logic [31:0] values [LAYERS];
+    logic [31:0] value;
+    logic [7:0] status;
+    int first;
+    for (int l = 0; l < LAYERS; l++) begin
+      values[l] = mask_pattern(l);
+      reg_write(REG_STRIP_MASK + 16'(l), values[l], "STRIP_MASK");
+    end
+    check_masks(values, "before the second core reset");
+
+    @(posedge clk_core);
+    #(1.0);
+    rst_core_n = 1'b0;
+    core_epoch++;
+    $display("%0.3f us: rst_core_n asserted with the block idle", $realtime / 1000.0);
+    repeat (30) @(posedge clk_core);
+
+    // Release just after a clk_ring edge, so that the next edge takes the first byte
+    @(posedge ring_clock);
+    #(RING_DRIVE);
+    rst_core_n = 1'b1;
+    busy_change_time = $realtime + 8.0 * smp_period;
+    $display("%0.3f us: rst_core_n released, STRIP_MASK[1] write starts in the first clk_ring cycle", $realtime / 1000.0);
+    value = ~mask_pattern(1);
+    first = ring_in_total;
+    set_frame(0, 8'd0, 8'h80, REG_STRIP_MASK + 16'd1, value);
+    ring_drive(1);
+    ring_collect(first, 1);
+    status = reply_status(reply_slot(1));
+
+    // A refused write may still land later, so send it again before reading back
+    for (int l = 0; l < LAYERS; l++)
+      values[l] = 32'h0;
+    if (status[5:4] == 2'b00) begin
+      values[1] = value;
+      check_masks(values, "after the first write");
+    end else if (status[5:4] == 2'b10) begin
+      $display("%0.3f us: the first write after rst_core_n was answered not ready", $realtime / 1000.0);
+      repeat (20) ring_wait();
+      reg_write(REG_STRIP_MASK + 16'd1, value, "STRIP_MASK");
+      values[1] = value;
+      check_masks(values, "after the write was sent again");
+    end else begin
+      fail($sformatf("STRIP_MASK write in the first clk_ring cycle after rst_core_n answered with status %02h", status));
+    end
+    expect_status(32'h0000_0040);
   endtask
 
   task automatic pulse_link_reset(input int cycles, input int ready_after, input string why);
@@ -1388,6 +1582,134 @@
       end
     join
     final_checks(1'b1);
+    mask_across_ring_reset();
+    mask_write_before_ring_reset();
+  endtask
+
+  // Cut a strip mask write with rst_ring_n after its data bits 23:16, which must leave the register alone, then
+  // write another mask in the first clk_ring cycle after the release
+  task automatic mask_across_ring_reset();
+    logic [31:0] values [LAYERS];
+    int first;
+    for (int l = 0; l < LAYERS; l++) begin
+      values[l] = mask_pattern(l);
+      reg_write(REG_STRIP_MASK + 16'(l), values[l], "STRIP_MASK");
+    end
+    check_masks(values, "before the second ring reset");
+
+    set_frame(0, 8'd0, 8'h80, REG_STRIP_MASK + 16'd1, ~mask_pattern(1));
+    ring_wait();
+    for (int b = 0; b < 6; b++) begin
+      ring_in_frame = 1'b1;
+      ring_in_data = ring_tx[0][b];
+      ring_wait();
+    end
+    #(6.0);
+    ring_reset_time = $realtime;
+    rst_ring_n = 1'b0;
+    ring_in_frame = 1'b0;
+    $display("%0.3f us: rst_ring_n asserted after byte 5 of a STRIP_MASK[1] write", $realtime / 1000.0);
+    repeat (5) ring_wait();
+
+    @(posedge ring_clock);
+    #(RING_DRIVE);
+    rst_ring_n = 1'b1;
+    ring_out_total = ring_in_total;
+    first = ring_in_total;
+    set_frame(0, 8'd0, 8'h80, REG_STRIP_MASK + 16'd4, ~mask_pattern(4));
+    ring_drive(1);
+    ring_collect(first, 1);
+    if (reply_status(reply_slot(1)) != 8'hC0)
+      fail($sformatf("STRIP_MASK write after rst_ring_n answered with status %02h", reply_status(reply_slot(1))));
+    values[4] = ~mask_pattern(4);
+    check_masks(values, "after the second ring reset");
+  endtask
+
+  // Send a whole STRIP_MASK[2] write and assert rst_ring_n 0 to 3 clk_ring cycles after the edge that took its last
+  // byte, before its answer can leave. The register must then hold either its old or its new value, the other
+  // registers keep theirs, and no answer to the lost frame leaves the node.
+  localparam int LOST_WRITE_DELAYS = 4;
+  localparam int LOST_WRITE_WATCH = 32;
+
+  task automatic mask_write_before_ring_reset();
+    logic [31:0] values [LAYERS];
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [7:0] status;
+    logic [31:0] result;
+    int bytes_before;
+    int kept_count;
+    int taken_count;
+    kept_count = 0;
+    taken_count = 0;
+    for (int l = 0; l < LAYERS; l++) begin
+      values[l] = mask_pattern(l);
+      reg_write(REG_STRIP_MASK + 16'(l), values[l], "STRIP_MASK");
+    end
+    check_masks(values, "before the lost writes");
+    old_value = values[2] & STRIP_MASK_FIELD;
+
+    for (int delay = 0; delay < LOST_WRITE_DELAYS; delay++) begin
+
+      // Restore the old value
+      reg_write(REG_STRIP_MASK + 16'd2, values[2], "STRIP_MASK");
+      reg_read(REG_STRIP_MASK + 16'd2, old_value, "STRIP_MASK");
+
+      // Send the whole write frame, then reset
+      new_value = (~mask_pattern(2) + 32'(delay)) & STRIP_MASK_FIELD;
+      set_frame(0, 8'd0, 8'h80, REG_STRIP_MASK + 16'd2, ~mask_pattern(2) + 32'(delay));
+      bytes_before = ring_out_byte_count;
+      ring_wait();
+      for (int b = 0; b < 8; b++) begin
+        ring_in_frame = 1'b1;
+        ring_in_data = ring_tx[0][b];
+        ring_wait();
+      end
+      ring_in_frame = 1'b0;
+      ring_in_data = 8'(noise());
+      repeat (delay) ring_wait();
+      #(6.0);
+      ring_reset_time = $realtime;
+      rst_ring_n = 1'b0;
+      $display("%0.3f us: rst_ring_n asserted at delay %0d after the last byte of a whole STRIP_MASK[2] write",
+               $realtime / 1000.0, delay);
+      repeat (5) ring_wait();
+
+      @(posedge ring_clock);
+      #(RING_DRIVE);
+      rst_ring_n = 1'b1;
+      ring_out_total = ring_in_total;
+
+      // Watch for an answer to the lost frame
+      repeat (LOST_WRITE_WATCH) ring_wait();
+      if (ring_out_byte_count != bytes_before)
+        fail($sformatf("%0d bytes left ring_out after a STRIP_MASK[2] write lost with rst_ring_n at delay %0d",
+                        ring_out_byte_count - bytes_before, delay));
+
+      // Read back the lost write's register and the others
+      ring_access(1'b0, REG_STRIP_MASK + 16'd2, 32'h0, status, result);
+      if (status != 8'h40) begin
+        fail($sformatf("read of STRIP_MASK[2] after the lost write answered with status %02h", status));
+      end else if (result == old_value) begin
+        kept_count++;
+        $display("%0.3f us: delay %0d, STRIP_MASK[2] kept its old value %08h", $realtime / 1000.0, delay, result);
+      end else if (result == new_value) begin
+        taken_count++;
+        $display("%0.3f us: delay %0d, STRIP_MASK[2] took the lost write's value %08h", $realtime / 1000.0, delay,
+                 result);
+      end else begin
+        fail($sformatf("STRIP_MASK[2] reads %08h after a write lost with rst_ring_n at delay %0d, expected %08h or %08h",
+                        result, delay, old_value, new_value));
+      end
+      for (int l = 0; l < LAYERS; l++)
+        if (l != 2)
+          reg_read(REG_STRIP_MASK + 16'(l), values[l] & STRIP_MASK_FIELD, "STRIP_MASK");
+    end
+
+    reg_write(REG_STRIP_MASK + 16'd2, values[2], "STRIP_MASK");
+    check_masks(values, "after the lost writes");
+    $display("%0.3f us: %0d lost STRIP_MASK[2] writes kept the old value, %0d took the new one", $realtime / 1000.0,
+             kept_count, taken_count);
   endtask
 
   task automatic run_lanes();
@@ -1444,6 +1766,8 @@
     logic [31:0] id;
     logic [15:0] last_pedestal;
     logic [7:0] status;
+    logic [31:0] patterns [LAYERS];
+    logic [31:0] cleared [LAYERS];
     int first;
     ready_percent = 100;
     id = {24'hC5C000, 8'(STRIPS)};
@@ -1459,6 +1783,7 @@
     reg_read(REG_EVENTS, 32'h0, "EVENTS");
     for (int l = 0; l < LAYERS; l++) begin
       reg_read(REG_THRESHOLD + 16'(l), 32'(THRESHOLD_RESET), "THRESHOLD");
+      reg_read(REG_STRIP_MASK + 16'(l), 32'h0, "STRIP_MASK");
       reg_read(REG_PEDESTAL + 16'(64 * l), 32'h0, "PEDESTAL");
       reg_read(REG_PEDESTAL + 16'(64 * l + STRIPS - 1), 32'h0, "PEDESTAL");
     end
@@ -1477,6 +1802,20 @@
       reg_write(REG_THRESHOLD + 16'(l), 32'hFFFF_0000 | 32'(l * 1000 + 7), "THRESHOLD");
       reg_read(REG_THRESHOLD + 16'(l), 32'h0000_7FFF & (32'hFFFF_0000 | 32'(l * 1000 + 7)), "THRESHOLD");
     end
+
+    // Write every strip mask whole, then a different value into each, and check that no layer takes another's
+    for (int l = 0; l < LAYERS; l++) begin
+      reg_write(REG_STRIP_MASK + 16'(l), 32'hFFFF_FFFF, "STRIP_MASK");
+      reg_read(REG_STRIP_MASK + 16'(l), STRIP_MASK_FIELD, "STRIP_MASK");
+    end
+    for (int l = 0; l < LAYERS; l++) begin
+      reg_write(REG_STRIP_MASK + 16'(l), mask_pattern(l), "STRIP_MASK");
+      patterns[l] = mask_pattern(l);
+    end
+    check_masks(patterns, "with a value of their own");
+    for (int l = 0; l < LAYERS; l++)
+      reg_read(REG_THRESHOLD + 16'(l), 32'h0000_7FFF & (32'hFFFF_0000 | 32'(l * 1000 + 7)), "THRESHOLD");
+
     reg_write(REG_PEDESTAL, 32'hFFFF_FFFF, "PEDESTAL");
     reg_read(REG_PEDESTAL, 32'h0000_0FFF, "PEDESTAL");
     reg_write(last_pedestal, 32'h0000_0ABC, "PEDESTAL");
@@ -1502,8 +1841,15 @@
     reg_bad(1'b1, REG_PEDESTAL + 16'(64 * 6));
     reg_bad(1'b0, 16'h1000);
     reg_bad(1'b1, 16'hFFFF);
+    reg_bad(1'b0, REG_THRESHOLD + 16'd7);
+    reg_bad(1'b1, REG_STRIP_MASK + 16'd6);
+    reg_bad(1'b0, REG_STRIP_MASK + 16'd7);
+    reg_bad(1'b1, REG_STRIP_MASK + 16'd7);
+    reg_bad(1'b1, REG_STRIP_MASK - 16'h0010);
+    reg_bad(1'b0, REG_STRIP_MASK + 16'h0020);
     reg_read(REG_WINDOW, 32'h0000_000F, "WINDOW");
     reg_read(REG_PEDESTAL, 32'h0000_0FFF, "PEDESTAL");
+    check_masks(patterns, "unchanged by the unmapped writes");
     $display("%0.3f us: unmapped addresses checked", $realtime / 1000.0);
 
     // Frames for other nodes
@@ -1560,11 +1906,15 @@
     reg_write(REG_SLOPE, SLOPE_RESET, "SLOPE");
     reg_write(REG_WINDOW, 32'(WINDOW_RESET), "WINDOW");
     reg_write(REG_MIN_LAYERS, 32'(MIN_LAYERS_RESET), "MIN_LAYERS");
-    for (int l = 0; l < LAYERS; l++)
+    for (int l = 0; l < LAYERS; l++) begin
       reg_write(REG_THRESHOLD + 16'(l), 32'(THRESHOLD_RESET), "THRESHOLD");
+      reg_write(REG_STRIP_MASK + 16'(l), 32'h0, "STRIP_MASK");
+      cleared[l] = 32'h0;
+    end
     reg_write(REG_PEDESTAL, 32'h0, "PEDESTAL");
     reg_write(last_pedestal, 32'h0, "PEDESTAL");
     reg_read(REG_SLOPE, SLOPE_RESET, "SLOPE");
+    check_masks(cleared, "cleared");
     reset_shadow();
     send_cases(0, 0);
     final_checks(1'b1);
@@ -1580,6 +1930,10 @@
     reg_bad(1'b0, 16'h1000);
     reg_read(last_pedestal, 32'h0000_0123, "PEDESTAL");
     reg_write(last_pedestal, 32'h0, "PEDESTAL");
+    reg_write(REG_STRIP_MASK + 16'd5, mask_pattern(5) & STRIP_MASK_FIELD, "STRIP_MASK");
+    reg_read(REG_STRIP_MASK + 16'd5, mask_pattern(5) & STRIP_MASK_FIELD, "STRIP_MASK");
+    reg_write(REG_STRIP_MASK + 16'd5, 32'h0, "STRIP_MASK");
+    reg_read(REG_STRIP_MASK + 16'd5, 32'h0, "STRIP_MASK");
     $display("%0.3f us: register accesses in test mode checked, %0d answered not ready", $realtime / 1000.0,
              late_answers);
 
