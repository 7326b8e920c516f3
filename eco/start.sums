fa9de64ec1df8b4a6bda7899dbdbbb1144eecfb740f8b51a39c85bef30097dad  build/fps_engine/6_final.odb
f8d6572f9c80c9a49ea1b58a31b5bb89ef00c39bafa919a5c76ba27f588961d0  build/fps_engine/6_final.def
