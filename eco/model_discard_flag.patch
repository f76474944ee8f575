diff -ru a/model/pip_model_pkg.sv b/model/pip_model_pkg.sv
--- a/model/pip_model_pkg.sv
+++ b/model/pip_model_pkg.sv
@@ -676,4 +676,74 @@
     endfunction
   endclass
 
+  // Configuration stream parser
+  typedef enum int {DISCARD_NONE, DISCARD_HEADER_LAST, DISCARD_COUNT_ZERO, DISCARD_EARLY_LAST,
+                    DISCARD_MISSING_LAST} discard_e;
+
+  function automatic string discard_name(discard_e kind);
+    case (kind)
+      DISCARD_HEADER_LAST: return "header with tlast";
+      DISCARD_COUNT_ZERO: return "header with count 0";
+      DISCARD_EARLY_LAST: return "tlast before the last data beat";
+      DISCARD_MISSING_LAST: return "last data beat without tlast";
+      default: return "no discard";
+    endcase
+  endfunction
+
+  class config_parser;
+    typedef enum int {PARSE_HEADER, PARSE_DATA, PARSE_DISCARD} parse_e;
+
+    parse_e state;
+    int count;
+    int taken;
+    discard_e cause;
+
+    function new();
+      clear();
+    endfunction
+
+    function void clear();
+      state = PARSE_HEADER;
+      count = 0;
+      taken = 0;
+      cause = DISCARD_NONE;
+    endfunction
+
+    // Take one accepted beat and give the kind of discard that it ends.
+    function discard_e take(logic [63:0] beat, bit last);
+      case (state)
+        PARSE_HEADER: begin
+          count = int'(beat[15:8]);
+          taken = 0;
+          if (last)
+            return DISCARD_HEADER_LAST;
+          if (count == 0) begin
+            cause = DISCARD_COUNT_ZERO;
+            state = PARSE_DISCARD;
+          end else begin
+            state = PARSE_DATA;
+          end
+        end
+        PARSE_DATA: begin
+          taken++;
+          if (last) begin
+            state = PARSE_HEADER;
+            return (taken == count) ? DISCARD_NONE : DISCARD_EARLY_LAST;
+          end
+          if (taken == count) begin
+            cause = DISCARD_MISSING_LAST;
+            state = PARSE_DISCARD;
+          end
+        end
+        default: begin
+          if (last) begin
+            state = PARSE_HEADER;
+            return cause;
+          end
+        end
+      endcase
+      return DISCARD_NONE;
+    endfunction
+  endclass
+
 endpackage
