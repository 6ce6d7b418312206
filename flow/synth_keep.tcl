# the domain instances keep their modules, so that every cell's name starts with its domain's instance;
# slang names each module after its instance, hence the patterns
setattr -mod -set keep_hierarchy 1 mds_sw mds_sw$* mds_aon mds_aon$* mds_iso mds_iso$*
