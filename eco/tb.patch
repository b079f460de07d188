--- a/design.json
+++ b/design.json
@@ -76,6 +76,7 @@
       "+test=broken_config",
       "+test=framing",
       "+test=bus_reset_in_config",
+      "+test=dark_halo",
       "+test=stalls +seed=1",
       "+test=stalls +seed=2"
     ],
--- a/tb/kwdr_tb.sv
+++ b/tb/kwdr_tb.sv
@@ -6,8 +6,10 @@
   localparam int TILE_BEATS = 1024;
   localparam int OUTPUT_BEATS = 1152;
   localparam int TILE_COUNT = 8;
+  localparam int HALO_TILE = TILE_COUNT;      // tile h0, after tiles 0 to 7 in the tile memory
   localparam int CFG_A_BEATS = 119;
   localparam int CFG_B_BEATS = 8;
+  localparam int CFG_H_BEATS = 4;
   localparam int CFG_DEFAULT_BEATS = 131;
   localparam int CYCLES_PER_TILE_LIMIT = 2176;
   localparam int ERROR_LIMIT = 10;
@@ -26,13 +28,15 @@
   localparam int LOAD_WINDOW_FIRST = 2;        // bus reset after this edge past a tile's last beat may keep the tile
   localparam int LOAD_WINDOW_LAST = 6;         // and after this edge must keep it
 
-  // expectation sets, 0 to 7 being tile N under the reset configuration
+  // expectation sets of the ECO revision, 0 to 7 being tile N under the reset configuration
   localparam int SET_T1_CFGA = 8;
   localparam int SET_T2_CFGA = 9;
   localparam int SET_T3_CFGA12 = 10;
   localparam int SET_T4_CFGAB = 11;
-  localparam int SET_COUNT = 12;
-  localparam int SET_UNITY = 12;
+  localparam int SET_H0_DEFAULT = 12;
+  localparam int SET_H0_CFGH = 13;
+  localparam int SET_COUNT = 14;
+  localparam int SET_UNITY = 14;
   localparam int NO_OUTPUT = -1;
 
   localparam int SOURCE_TILE = 0;
@@ -40,6 +44,7 @@
   localparam int SOURCE_CFG_B = 2;
   localparam int SOURCE_CFG_DEFAULT = 3;
   localparam int SOURCE_CFG_A_OVERLAP = 4;    // packet A's beats for the addresses of packet B
+  localparam int SOURCE_CFG_H = 5;
 
   typedef struct packed {
     int id;
@@ -109,10 +114,11 @@
   int    seed = 1;
 
   // TEST CASES
-  logic [63:0] tile_memory [TILE_COUNT * TILE_BEATS];
+  logic [63:0] tile_memory [(TILE_COUNT + 1) * TILE_BEATS];
   logic [31:0] expect_memory [SET_COUNT * OUTPUT_BEATS];
   logic [63:0] cfg_a_memory [CFG_A_BEATS];
   logic [63:0] cfg_b_memory [CFG_B_BEATS];
+  logic [63:0] cfg_h_memory [CFG_H_BEATS];
   logic [63:0] cfg_a_overlap_memory [CFG_B_BEATS];
   logic [63:0] cfg_default_memory [CFG_DEFAULT_BEATS];
 
@@ -192,6 +198,8 @@
       SET_T2_CFGA:   return "expect_t2_cfga";
       SET_T3_CFGA12: return "expect_t3_cfga12";
       SET_T4_CFGAB:  return "expect_t4_cfgab";
+      SET_H0_DEFAULT: return "expect_h0_default";
+      SET_H0_CFGH:   return "expect_h0_cfgh";
       SET_UNITY:     return "unity gains of a rejected tile";
       default:       return $sformatf("expect_t%0d_default", set);
     endcase
@@ -199,9 +207,10 @@
 
   function automatic string source_name(input packet_t packet);
     case (packet.source)
-      SOURCE_TILE:   return $sformatf("tile_t%0d", packet.tile);
+      SOURCE_TILE:   return (packet.tile == HALO_TILE) ? "tile_h0" : $sformatf("tile_t%0d", packet.tile);
       SOURCE_CFG_A:  return "cfg_a";
       SOURCE_CFG_B:  return "cfg_b";
+      SOURCE_CFG_H:  return "cfg_h";
       SOURCE_CFG_A_OVERLAP: return "cfg_a on the cfg_b addresses";
       default:       return "reset-value configuration";
     endcase
@@ -224,8 +233,11 @@
       check_file(path);
       $readmemh(path, tile_memory, tile * TILE_BEATS, (tile + 1) * TILE_BEATS - 1);
     end
+    path = $sformatf("%s/eco/tile_h0.hex", case_folder);
+    check_file(path);
+    $readmemh(path, tile_memory, HALO_TILE * TILE_BEATS, (HALO_TILE + 1) * TILE_BEATS - 1);
     for (int set = 0; set < SET_COUNT; set++) begin
-      path = $sformatf("%s/%s.hex", case_folder, set_name(set));
+      path = $sformatf("%s/eco/%s.hex", case_folder, set_name(set));
       check_file(path);
       $readmemh(path, expect_memory, set * OUTPUT_BEATS, (set + 1) * OUTPUT_BEATS - 1);
     end
@@ -235,6 +247,9 @@
     path = $sformatf("%s/cfg_b.hex", case_folder);
     check_file(path);
     $readmemh(path, cfg_b_memory);
+    path = $sformatf("%s/eco/cfg_h.hex", case_folder);
+    check_file(path);
+    $readmemh(path, cfg_h_memory);
   endtask
 
   // Every register gets its reset value, with ones above the field width and in bits [47:32],
@@ -364,6 +379,7 @@
       SOURCE_CFG_A: return cfg_a_memory[beat % CFG_A_BEATS];
       SOURCE_CFG_B: return cfg_b_memory[beat % CFG_B_BEATS];
       SOURCE_CFG_A_OVERLAP: return cfg_a_overlap_memory[beat % CFG_B_BEATS];
+      SOURCE_CFG_H: return cfg_h_memory[beat % CFG_H_BEATS];
       default:      return cfg_default_memory[beat % CFG_DEFAULT_BEATS];
     endcase
   endfunction
@@ -607,6 +623,7 @@
     case (source)
       SOURCE_CFG_A: length = CFG_A_BEATS;
       SOURCE_CFG_B, SOURCE_CFG_A_OVERLAP: length = CFG_B_BEATS;
+      SOURCE_CFG_H: length = CFG_H_BEATS;
       default:      length = CFG_DEFAULT_BEATS;
     endcase
     queue_packet(make_packet(source, 0, length, NO_OUTPUT));
@@ -1228,6 +1245,18 @@
     end
   endtask
 
+  // Tile h0 under the reset configuration and under packet H, whose odd gains show the
+  // truncation of the halved gain. A short tile under packet H must still give unity gains.
+  task automatic test_dark_halo();
+    queue_tile(HALO_TILE, SET_H0_DEFAULT);
+    queue_config(SOURCE_CFG_H);
+    queue_tile(HALO_TILE, SET_H0_CFGH);
+    queue_packet(make_packet(SOURCE_TILE, HALO_TILE, 700, SET_UNITY));
+    queue_tile(HALO_TILE, SET_H0_CFGH);
+    queue_config(SOURCE_CFG_DEFAULT);
+    queue_tile(HALO_TILE, SET_H0_DEFAULT);
+  endtask
+
   // MAIN
   initial begin
     $timeformat(-9, 3, " ns", 0);
@@ -1273,6 +1302,7 @@
       "framing":              test_framing();
       "bus_reset_in_config":  test_bus_reset_in_config();
       "stalls":               test_stalls();
+      "dark_halo":            test_dark_halo();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
