set macros {fakeregfile_64x64}
