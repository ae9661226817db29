# The partition's abstract with req_valid renamed req_start, as a LEF edited
# by hand or written from a stale database would have it.
s/^\(  \(PIN\|END\) \)req_valid$/\1req_start/
