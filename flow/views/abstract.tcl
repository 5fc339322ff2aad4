read_db $::env(VIEWS_DATABASE)

# Every layer that the block uses is blocked over the whole outline, so the top routes over it
# on M8 and M9 only.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_FOLDER)/caroni_imd.lef
