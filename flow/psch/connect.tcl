# Cells added by a step get their supply pins connected before the database is written.
global_connect
