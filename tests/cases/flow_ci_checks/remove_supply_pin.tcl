# Remove the block pin of VSS
odb::dbBTerm_destroy [$block findBTerm VSS]
