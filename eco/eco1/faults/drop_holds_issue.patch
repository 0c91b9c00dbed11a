Deliberate test bug: issue_ok is held low in the cycle after every drop,
so that no reserve follows a drop. Issue stalls behind the drops of the
empty lines at the start of a release, and the first writeback comes late.

diff -U0 a/rtl/dbt_ack_counter.sv b/rtl/dbt_ack_counter.sv
--- a/rtl/dbt_ack_counter.sv
+++ b/rtl/dbt_ack_counter.sv
@@ -129 +129 @@
-      issue_ok <= limit_valid && (limit == '0 || below_next);
+      issue_ok <= limit_valid && (limit == '0 || below_next) && !drop;
