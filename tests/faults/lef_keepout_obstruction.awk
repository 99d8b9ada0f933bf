# a 20 um met3 obstruction at the centre of the keep-out square, the first shape of the OBS section
/^ *SIZE / {
  width = $2
  height = $4
}

{ print }

/^ *OBS *$/ && !planted {
  middle = int(height / 2 / 0.005) * 0.005
  centre = width - size / 2
  printf "    LAYER met3 ;\n     RECT  %.3f %.3f %.3f %.3f ;\n", centre - 10, middle - 10, centre + 10, middle + 10
  planted = 1
}

END {
  if (!planted) {
    exit 1
  }
}
