# deliberate test bug: a core reset leaves both pause registers as they were
--- a/rtl/rsch_config.sv
+++ b/rtl/rsch_config.sv
@@ -71,7 +71,6 @@
     if (rst) begin
       enable <= 1'b0;
       penalty <= DEFAULT_PENALTY;
-      pause <= '0;
       t_rc <= DEFAULT_T_RC;
       t_rcd <= DEFAULT_T_RCD;
       t_rpre <= DEFAULT_T_RPRE;
