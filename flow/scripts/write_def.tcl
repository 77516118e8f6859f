# Database to DEF for pictures and other tools

read_db $::env(HCE_REPORT_DB)
write_def $::env(HCE_REPORT_DEF)
