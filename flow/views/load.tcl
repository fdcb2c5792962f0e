source $::env(VIEW_PLATFORM)
source $platform_script

foreach library $liberty_files($::env(VIEW_CORNER)) {
    read_liberty $library
}
read_db $::env(VIEW_DB)
