--- a/rtl/evb_page_alloc.sv
+++ b/rtl/evb_page_alloc.sv
@@ -120,6 +120,16 @@
 
   // Admission decision. An in-window header at or below the last count
   // compared is stale rather than dropped, whatever the length, queue or pages.
+  // Once a walk request has been compared, the window also ends SPAN counts
+  // above the last count compared: a header 16,384 to 32,767 counts above it
+  // is outside the window, so it is a window drop and does not move R. Such a
+  // header inside the window of R and above it sets the span hold, which
+  // opens the window's upper side within the span until a header moves R.
+  localparam logic [15:0] SPAN = 16'd16383;
+
+  logic        window_hit;
+  logic        beyond_span;
+  logic        span_hold;
   logic        in_window;
   logic        advance;
   logic [15:0] past_compared;
@@ -127,10 +137,12 @@
   logic        fits;
   logic        admit;
 
-  assign in_window     = !base_valid || (check_ahead <= {2'b00, window}) || (check_behind <= {2'b00, window});
+  assign window_hit    = !base_valid || (check_ahead <= {2'b00, window}) || (check_behind <= {2'b00, window});
   assign advance       = !base_valid || ((check_ahead != 16'd0) && !check_ahead[15]);
   assign past_compared = check_event - compared_event;
   assign late          = compared_valid && ((past_compared == 16'd0) || past_compared[15]);
+  assign beyond_span   = compared_valid && !past_compared[15] && (past_compared > SPAN);
+  assign in_window     = (window_hit || (span_hold && advance && !late)) && !beyond_span;
   assign fits          = FREE_BITS'(check_pages) <= free_pages;
   assign admit         = in_window && !late && !check_long && !queue_full[check_source] && fits;
 
@@ -155,17 +167,34 @@
   end
 
   // Window base follows every in-window header above it, admitted or not,
-  // stale ones included
+  // stale ones included, but once a request has been compared a stale header
+  // no longer sets an unset R
+  logic move_base;
+
+  assign move_base = check_valid && in_window && advance && !(late && !base_valid);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       base_event <= 16'd0;
       base_valid <= 1'b0;
-    end else if (check_valid && in_window && advance) begin
+    end else if (move_base) begin
       base_event <= check_event;
       base_valid <= 1'b1;
     end
   end
 
+  // Span hold: set by a header refused for the span that R's window would
+  // have taken above R, cleared by the next header that moves R
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      span_hold <= 1'b0;
+    end else if (check_valid && advance && beyond_span && window_hit) begin
+      span_hold <= 1'b1;
+    end else if (move_base) begin
+      span_hold <= 1'b0;
+    end
+  end
+
   // Unreserved pages
   logic [FREE_BITS-1:0] reserve;
 
