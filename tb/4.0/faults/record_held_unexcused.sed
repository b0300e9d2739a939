# record_held without its excuse: a core reset between two edges no longer
# clears the check of the record it cleared
s/|=> reset_since_edge || (pack_full && \$stable(pack_data)));$/|=> (pack_full \&\& $stable(pack_data)));/
