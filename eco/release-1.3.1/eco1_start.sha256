44be9d792d05b71a157c0210e52eb6aebc9c6b36f7b5fff305895d6511f157df  build/fps_engine/6_final.odb
61b8fa07673cee009d3a21b36aec161f5b3db4c8e8de570edabec74ab40198ae  build/fps_engine/6_final.def
