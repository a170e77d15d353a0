special
-wide16
