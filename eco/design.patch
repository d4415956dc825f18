--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
     "plusargs": [
       "+test=workload",
       "+test=update",
-      "+test=chains",
+      "+test=chains +then=victim",
       "+test=flush",
       "+test=core_reset",
       "+test=mgmt_reset",
