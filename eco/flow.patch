--- a/flow/eco_drive.tcl
+++ b/flow/eco_drive.tcl
@@ -27,7 +27,8 @@
         if {$line eq "" || [regexp {^-+$} $line]} continue
         if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
         if {[regexp {^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$} $line]} continue
-        if {$kind eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)$} \
+        # OpenSTA leaves the slack of a fanout one over its limit blank
+        if {$kind eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]*)\s*\((MET|VIOLATED)\)$} \
                 $line -> pin limit value slack verdict]} {
             error "limit_lines: unparsed line: $line"
         }
